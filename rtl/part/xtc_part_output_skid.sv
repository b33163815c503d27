module xtc_part_output_skid #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // the output register drives the ports; a beat accepted while it stalls waits in the skid entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | accept;
        in_ready <= ~(skid_valid | accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (accept && !advance) begin
      skid_data <= in_data;
    end
  end

endmodule

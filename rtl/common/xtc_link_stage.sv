module xtc_link_stage #(
  parameter int WIDTH = 145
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

  logic             skid_empty;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;

  assign in_ready = skid_empty;
  assign take = in_valid & skid_empty;
  assign advance = ~out_valid | out_ready;

  // output register, refilled from the skid register first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= ~skid_empty | take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_empty ? in_data : skid_data;
    end
  end

  // skid register takes the beat that arrives while the output is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_empty <= 1'b1;
    end else if (advance) begin
      skid_empty <= 1'b1;
    end else if (take) begin
      skid_empty <= 1'b0;
    end
  end

  // The skid register loads whenever it is empty and the output is held, valid or not, so that
  // in_valid drives only the two flags and not every data bit (shift-mode links, run T9).
  always_ff @(posedge clk) begin
    if (skid_empty && !advance) begin
      skid_data <= in_data;
    end
  end

endmodule

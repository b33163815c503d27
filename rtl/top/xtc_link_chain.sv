module xtc_link_chain #(
  parameter int WIDTH = 144,
  parameter int STAGES = 1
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

  logic             valid [STAGES+1];
  logic             ready [STAGES+1];
  logic [WIDTH-1:0] data [STAGES+1];

  assign valid[0] = in_valid;
  assign in_ready = ready[0];
  assign data[0] = in_data;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    xtc_link_stage #(.WIDTH(WIDTH)) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (valid[s]),
      .in_ready  (ready[s]),
      .in_data   (data[s]),
      .out_valid (valid[s+1]),
      .out_ready (ready[s+1]),
      .out_data  (data[s+1])
    );
  end

  assign out_valid = valid[STAGES];
  assign ready[STAGES] = out_ready;
  assign out_data = data[STAGES];

endmodule

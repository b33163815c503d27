module xtc_tone_output
  import xtc_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [TONE_WIDTH-1:0]          in_data,

  output logic                           tout_valid,
  input  logic                           tout_ready,
  output logic [xtc_pkg::BEAT_WIDTH-1:0] tout_data,
  output logic                           tout_sos,
  output logic                           tout_sync,

  output logic                           empty
);

  logic [TONE_WIDTH-1:0] port_data;
  logic                  beat_sent;
  logic [3:0]            beats_inside;

  xtc_link_stage #(.WIDTH(TONE_WIDTH)) u_port_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (tout_valid),
    .out_ready (tout_ready),
    .out_data  (port_data)
  );

  assign tout_data = port_data[xtc_pkg::BEAT_WIDTH-1:0];
  assign tout_sos = port_data[xtc_pkg::BEAT_WIDTH];
  assign tout_sync = port_data[xtc_pkg::BEAT_WIDTH+1];

  // occupancy for the bist drain, one cycle late on the port side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
      beats_inside <= 4'd0;
    end else begin
      beat_sent <= tout_valid && tout_ready;
      beats_inside <= beats_inside + 4'(in_valid && in_ready) - 4'(beat_sent);
    end
  end

  assign empty = beats_inside == 4'd0;

endmodule

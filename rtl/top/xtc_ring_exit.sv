module xtc_ring_exit
  import xtc_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           rin_valid,
  output logic                           rin_ready,
  input  logic [xtc_pkg::BEAT_WIDTH-1:0] rin_data,
  input  logic [xtc_pkg::HEAD_WIDTH-1:0] rin_head,

  output logic                           return_valid,
  input  logic                           return_ready,
  output logic [xtc_pkg::RING_WIDTH-1:0] return_data,

  output logic                           tone_valid,
  input  logic                           tone_ready,
  output logic [TONE_WIDTH-1:0]          tone_data,

  output logic                           tone_delivered
);

  logic                           stage_valid;
  logic                           stage_ready;
  logic [xtc_pkg::RING_WIDTH-1:0] stage_data;
  xtc_pkg::ring_head_t            head;
  logic                           unused_head;

  xtc_link_stage #(.WIDTH(xtc_pkg::RING_WIDTH)) u_exit_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rin_valid),
    .in_ready  (rin_ready),
    .in_data   ({rin_head, rin_data}),
    .out_valid (stage_valid),
    .out_ready (stage_ready),
    .out_data  (stage_data)
  );

  // first sweep returns, second sweep leaves
  assign head = stage_data[xtc_pkg::RING_WIDTH-1 -: xtc_pkg::HEAD_WIDTH];
  assign return_valid = stage_valid && !head.sweep;
  assign return_data = stage_data;
  assign tone_valid = stage_valid && head.sweep;
  assign tone_data = {head.sync, head.sos, stage_data[xtc_pkg::BEAT_WIDTH-1:0]};
  assign stage_ready = head.sweep ? tone_ready : return_ready;
  assign unused_head = ^{head.beat, head.kind, head.tone};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tone_delivered <= 1'b0;
    else
      tone_delivered <= tone_valid && tone_ready && head.last;
  end

endmodule

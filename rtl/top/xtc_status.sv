module xtc_status
  import xtc_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        unmapped_tone,
  input  logic                        error_reply,
  input  logic [1:0]                  capture_state,
  input  logic [1:0]                  bist_state,
  input  logic [RING_COUNT_WIDTH-1:0] ring_tones,
  input  logic [11:0]                 bist_fail,

  input  logic [1:0]                  index,
  output logic [31:0]                 word
);

  logic [15:0] unmapped_tones;
  logic [15:0] error_replies;

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmapped_tones <= 16'd0;
      error_replies <= 16'd0;
    end else begin
      if (unmapped_tone && !(&unmapped_tones))
        unmapped_tones <= unmapped_tones + 16'd1;
      if (error_reply && !(&error_replies))
        error_replies <= error_replies + 16'd1;
    end
  end

  // status words 1 to 3
  always_comb begin
    case (index)
      2'd0: word = {error_replies, unmapped_tones};
      2'd1: word = {25'd0, ring_tones, bist_state, capture_state};
      default: word = {20'd0, bist_fail};
    endcase
  end

endmodule

module xtc_part_ring_out
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               part_id,

  input  logic [1:0]               set_busy,
  input  logic [1:0]               set_started,
  input  logic [1:0]               set_complete,
  input  logic [1:0]               set_lines_done,
  input  logic [1:0]               set_own_sent,
  input  logic [1:0][3:0]          set_present,
  input  logic [1:0][3:1]          set_forwarded,
  input  logic [1:0][1:0]          set_output_count,
  input  logic [1:0][8:0]          set_tone,
  input  logic [1:0]               set_sweep,
  input  logic [1:0]               set_sos,
  input  logic [1:0]               set_sync,
  input  logic [1:0][15:0][31:0]   set_entries,

  input  logic [RING_WIDTH-1:0]    pass_head,
  input  logic                     out_beat_full,
  input  logic                     out_beat_set,
  input  logic [127:0]             out_beat,

  output logic                     send_valid,
  input  logic                     send_ready,
  output logic [RING_WIDTH-1:0]    send_data,

  output logic [1:0]               forward_estimate,
  output logic [1:0]               forward_index,
  output logic [1:0]               forward_output,
  output logic                     pass_pop,
  output logic [1:0]               own_sent,
  output logic [1:0]               release_set,
  output logic                     release_out_beat
);

  logic forward_set;

  // state of the tone being forwarded
  logic       busy;
  logic       started;
  logic       complete;
  logic       lines_done;
  logic       own_estimate_sent;
  logic [3:0] present;
  logic [3:1] forwarded;
  logic [1:0] output_count;
  logic       sweep;
  logic       skip_estimates;

  assign busy = set_busy[forward_set];
  assign started = set_started[forward_set];
  assign complete = set_complete[forward_set];
  assign lines_done = set_lines_done[forward_set];
  assign own_estimate_sent = set_own_sent[forward_set];
  assign present = set_present[forward_set];
  assign forwarded = set_forwarded[forward_set];
  assign output_count = set_output_count[forward_set];
  assign sweep = set_sweep[forward_set];

  // partition 3 ends the second sweep with output beats only
  assign skip_estimates = (part_id == 2'd3) & sweep;

  // sources, in order of priority
  logic [3:1] estimate_waiting;
  logic [1:0] estimate_index;
  logic       forward_enable;
  logic       send_estimate;
  logic       send_pass;
  logic       all_forwarded;
  logic       send_own_estimate;
  logic       send_own_output;

  assign forward_enable = busy & started;
  assign estimate_waiting = present[3:1] & ~forwarded & {3{~skip_estimates}};
  assign estimate_index = estimate_waiting[1] ? 2'd1 : (estimate_waiting[2] ? 2'd2 : 2'd3);
  assign all_forwarded = complete & (output_count == 2'd0) & (skip_estimates | (&forwarded));

  assign send_estimate = forward_enable & (|estimate_waiting);
  assign send_pass = forward_enable & ~send_estimate & (output_count != 2'd0);
  assign send_own_estimate = forward_enable & all_forwarded & ~skip_estimates & present[0] & lines_done & ~own_estimate_sent;
  assign send_own_output = forward_enable & all_forwarded & sweep & (skip_estimates | own_estimate_sent) & out_beat_full & (out_beat_set == forward_set);

  assign send_valid = send_estimate | send_pass | send_own_estimate | send_own_output;

  // beat and header
  logic [1:0]           set_beat;
  logic [3:0][31:0]     set_words;
  ring_head_t           head;
  ring_head_t           passed;
  logic [127:0]         data;

  assign set_beat = send_estimate ? estimate_index : 2'd0;
  assign set_words = set_entries[forward_set][4 * set_beat +: 4];
  assign passed = ring_head_t'(pass_head[RING_WIDTH-1 -: HEAD_WIDTH]);

  always_comb begin
    head.tone = set_tone[forward_set];
    head.sweep = sweep;
    head.sos = set_sos[forward_set];
    head.sync = set_sync[forward_set];
    head.kind = KIND_ESTIMATE;
    head.beat = set_beat + part_id;
    head.last = 1'b0;
    data = set_words;
    if (send_pass) begin
      head = passed;
      head.last = 1'b0;
      data = pass_head[BEAT_WIDTH-1:0];
    end else if (send_own_output) begin
      head.kind = KIND_OUTPUT;
      head.last = 1'b1;
      data = out_beat;
    end else if (send_own_estimate) begin
      head.last = ~sweep;
    end
  end

  assign send_data = {head, data};

  // bookkeeping on every beat sent
  logic fire;
  logic tone_done;

  assign fire = send_valid & send_ready;
  assign tone_done = fire & ((send_own_estimate & ~sweep) | send_own_output);

  always_comb begin
    forward_estimate = 2'b00;
    forward_output = 2'b00;
    own_sent = 2'b00;
    release_set = 2'b00;
    forward_estimate[forward_set] = fire & send_estimate;
    forward_output[forward_set] = fire & send_pass;
    own_sent[forward_set] = fire & ~send_estimate & ~send_pass & send_own_estimate;
    release_set[forward_set] = tone_done;
  end

  assign forward_index = estimate_index;
  assign pass_pop = fire & send_pass;
  assign release_out_beat = fire & ~send_estimate & ~send_pass & ~send_own_estimate & send_own_output;

  // the next tone is forwarded only after the last beat of this one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_set <= 1'b0;
    end else if (tone_done) begin
      forward_set <= ~forward_set;
    end
  end

endmodule

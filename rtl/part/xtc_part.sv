module xtc_part
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               part_id,

  input  logic                     rin_valid,
  output logic                     rin_ready,
  input  logic [BEAT_WIDTH-1:0]    rin_data,
  input  logic [HEAD_WIDTH-1:0]    rin_head,

  output logic                     rout_valid,
  input  logic                     rout_ready,
  output logic [BEAT_WIDTH-1:0]    rout_data,
  output logic [HEAD_WIDTH-1:0]    rout_head,

  input  logic                     ctl_req_valid,
  output logic                     ctl_req_ready,
  input  logic [CTL_REQ_WIDTH-1:0] ctl_req_data,

  output logic                     ctl_rsp_valid,
  input  logic                     ctl_rsp_ready,
  output logic [CTL_RSP_WIDTH-1:0] ctl_rsp_data,

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // reset and place
  logic       reset_n;
  logic [1:0] part;

  xtc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  always_ff @(posedge clk) begin
    part <= part_id;
  end

  // ring input
  logic                  beat_valid;
  logic                  beat_ready;
  logic [RING_WIDTH-1:0] beat;
  ring_head_t            beat_head;

  xtc_part_input_skid #(
    .WIDTH (RING_WIDTH)
  ) u_rin (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (rin_valid),
    .in_ready   (rin_ready),
    .in_data    ({rin_head, rin_data}),
    .head_valid (beat_valid),
    .head_data  (beat),
    .pop        (beat_ready)
  );

  assign beat_head = ring_head_t'(beat[RING_WIDTH-1 -: HEAD_WIDTH]);

  // set signals
  logic [1:0]             set_busy;
  logic [1:0]             set_started;
  logic [1:0]             set_complete;
  logic [1:0]             set_lines_done;
  logic [1:0]             set_own_sent;
  logic [1:0][3:0]        set_present;
  logic [1:0][3:1]        set_forwarded;
  logic [1:0][1:0]        set_output_count;
  logic [1:0][8:0]        set_tone;
  logic [1:0]             set_sweep;
  logic [1:0]             set_sos;
  logic [1:0]             set_sync;
  logic [1:0][15:0][31:0] set_entries;

  // receive
  logic [1:0] alloc;
  logic [1:0] estimate_write;
  logic [1:0] beat_index;
  logic [1:0] last_received;
  logic [1:0] output_received;
  logic [1:0] upstream_arrival;
  logic       pass_push;
  logic       pass_full;

  xtc_part_receive u_receive (
    .clk              (clk),
    .rst_n            (reset_n),
    .part_id          (part),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_output      (beat_head.kind),
    .beat_number      (beat_head.beat),
    .beat_last        (beat_head.last),
    .set_busy         (set_busy),
    .pass_full        (pass_full),
    .alloc            (alloc),
    .estimate_write   (estimate_write),
    .beat_index       (beat_index),
    .last_received    (last_received),
    .output_received  (output_received),
    .upstream_arrival (upstream_arrival),
    .pass_push        (pass_push)
  );

  // output beats passed on
  logic                  pass_pop;
  logic [RING_WIDTH-1:0] pass_head;

  xtc_part_pass_buffer u_pass_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (pass_push),
    .push_data (beat),
    .pop       (pass_pop),
    .head      (pass_head),
    .full      (pass_full)
  );

  // sequencer
  logic                  start;
  logic                  start_set;
  logic                  start_sweep;
  logic [4:0]            start_group;
  logic                  second_visit;
  logic [4:0]            visit_group;
  logic                  pending_valid;
  logic [4:0]            pending_group;
  logic [LANES-1:0]      issue_term;
  logic [LANES-1:0]      issue_norm;
  logic [LANES-1:0][3:0] issue_index;
  logic [LANES-1:0]      issue_sram;
  logic [LANES-1:0]      issue_half;
  logic                  issue_first;
  logic                  issue_nogroup;
  logic                  norm_nogroup;
  logic [1:0]            norm_word;
  logic                  dinv_load;
  logic                  dinv_sram;
  logic [1:0]            sequencer_read;
  logic [1:0][8:0]       sequencer_addr;
  logic [1:0]            accumulate_line;
  logic                  operand_set;
  logic                  finalize;
  logic                  finalize_set;
  logic [1:0]            finalize_line;
  logic                  finalize_last;
  logic                  out_beat_busy;
  logic                  lock_active;
  logic [4:0]            lock_group;

  xtc_part_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .set_busy         (set_busy),
    .set_started      (set_started),
    .set_present      (set_present),
    .set_tone         (set_tone),
    .set_sweep        (set_sweep),
    .upstream_arrival (upstream_arrival),
    .out_beat_busy    (out_beat_busy),
    .lock_active      (lock_active),
    .lock_group       (lock_group),
    .start            (start),
    .start_set        (start_set),
    .start_sweep      (start_sweep),
    .start_group      (start_group),
    .second_visit     (second_visit),
    .visit_group      (visit_group),
    .pending_valid    (pending_valid),
    .pending_group    (pending_group),
    .issue_term       (issue_term),
    .issue_norm       (issue_norm),
    .issue_index      (issue_index),
    .issue_sram       (issue_sram),
    .issue_half       (issue_half),
    .issue_first      (issue_first),
    .issue_nogroup    (issue_nogroup),
    .norm_nogroup     (norm_nogroup),
    .norm_word        (norm_word),
    .dinv_load        (dinv_load),
    .dinv_sram        (dinv_sram),
    .sram_read        (sequencer_read),
    .sram_addr        (sequencer_addr),
    .accumulate_line  (accumulate_line),
    .operand_set      (operand_set),
    .finalize         (finalize),
    .finalize_set     (finalize_set),
    .finalize_line    (finalize_line),
    .finalize_last    (finalize_last)
  );

  // y store
  logic [3:0][31:0]        y;
  logic [YDEPTH-1:0]       tag_valid;
  logic [YDEPTH-1:0][4:0]  tag_group;

  xtc_part_ystore u_ystore (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (start & ~start_sweep),
    .push_beat  (set_entries[start_set][3:0]),
    .push_group (start_group),
    .pop        (start & start_sweep),
    .y          (y),
    .tag_valid  (tag_valid),
    .tag_group  (tag_group)
  );

  // coefficient srams, read data registered at the pins
  logic [1:0]       sram_men;
  logic [1:0]       sram_wen;
  logic [1:0]       sram_ren;
  logic [1:0][8:0]  sram_addr;
  logic [63:0]      sram_din;
  logic [1:0][63:0] sram_dout;
  logic [1:0][63:0] coef_pins;

  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_din;
  logic             bist_hold;

  xtc_sram #(
    .WIDTH (64)
  ) u_sram_a (
    .clk       (clk),
    .men       (sram_men[0]),
    .wen       (sram_wen[0]),
    .ren       (sram_ren[0]),
    .addr      (sram_addr[0]),
    .din       (sram_din),
    .dout      (sram_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_hold (bist_hold),
    .scan_en   (scan_en)
  );

  xtc_sram #(
    .WIDTH (64)
  ) u_sram_b (
    .clk       (clk),
    .men       (sram_men[1]),
    .wen       (sram_wen[1]),
    .ren       (sram_ren[1]),
    .addr      (sram_addr[1]),
    .din       (sram_din),
    .dout      (sram_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_hold (bist_hold),
    .scan_en   (scan_en)
  );

  // only the pin registers sit behind the macro outputs, because the access takes 6.48 ns of the period
  always_ff @(posedge clk) begin
    coef_pins <= sram_dout;
  end

  // memory bist
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic [1:0] bist_fail;

  xtc_mbist #(
    .WIDTH (64),
    .COUNT (2)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_hold (bist_hold),
    .dout      (coef_pins)
  );

  // control requests and responses
  logic                     request_valid;
  logic                     request_pop;
  logic [CTL_REQ_WIDTH-1:0] request_data;
  logic                     response_valid;
  logic                     response_ready;
  logic [CTL_RSP_WIDTH-1:0] response_data;

  xtc_part_input_skid #(
    .WIDTH (CTL_REQ_WIDTH)
  ) u_ctl_req (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (ctl_req_valid),
    .in_ready   (ctl_req_ready),
    .in_data    (ctl_req_data),
    .head_valid (request_valid),
    .head_data  (request_data),
    .pop        (request_pop)
  );

  xtc_part_coef_port u_coef_port (
    .clk            (clk),
    .rst_n          (reset_n),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_pop    (request_pop),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .sequencer_read (sequencer_read),
    .sequencer_addr (sequencer_addr),
    .coef_pins      (coef_pins),
    .tag_valid      (tag_valid),
    .tag_group      (tag_group),
    .second_visit   (second_visit),
    .visit_group    (visit_group),
    .pending_valid  (pending_valid),
    .pending_group  (pending_group),
    .start          (start),
    .start_sweep    (start_sweep),
    .start_group    (start_group),
    .lock_active    (lock_active),
    .lock_group     (lock_group),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .sram_men       (sram_men),
    .sram_wen       (sram_wen),
    .sram_ren       (sram_ren),
    .sram_addr      (sram_addr),
    .sram_din       (sram_din)
  );

  xtc_part_output_skid #(
    .WIDTH (CTL_RSP_WIDTH)
  ) u_ctl_rsp (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   (response_data),
    .out_valid (ctl_rsp_valid),
    .out_ready (ctl_rsp_ready),
    .out_data  (ctl_rsp_data)
  );

  // dinv register
  logic [31:0] dinv;

  xtc_part_dinv u_dinv (
    .clk       (clk),
    .rst_n     (reset_n),
    .load      (dinv_load),
    .sram      (dinv_sram),
    .coef_pins (coef_pins),
    .dinv      (dinv)
  );

  // lanes, all reading the operand set
  logic [15:0][31:0]       operands;
  logic [31:0]             last_estimate;
  logic [37:0]             preload_real;
  logic [37:0]             preload_imag;
  logic [LANES-1:0][37:0]  acc_real;
  logic [LANES-1:0][37:0]  acc_imag;
  logic [LANES-1:0]        lane_norm_valid;
  logic [LANES-1:0][1:0]   lane_norm_word;
  logic [LANES-1:0][32:0]  lane_norm_real;
  logic [LANES-1:0][32:0]  lane_norm_imag;

  assign operands = set_entries[operand_set];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xtc_part_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .term         (issue_term[lane]),
      .norm         (issue_norm[lane]),
      .index        (issue_index[lane]),
      .sram         (issue_sram[lane]),
      .half         (issue_half[lane]),
      .first        (issue_first),
      .nogroup      (issue_norm[lane] ? norm_nogroup : issue_nogroup),
      .word         (norm_word),
      .operands     (operands),
      .norm_operand (last_estimate),
      .coef_pins    (coef_pins),
      .dinv         (dinv),
      .preload_real (lane == 0 ? preload_real : 38'd0),
      .preload_imag (lane == 0 ? preload_imag : 38'd0),
      .acc_real     (acc_real[lane]),
      .acc_imag     (acc_imag[lane]),
      .norm_valid   (lane_norm_valid[lane]),
      .norm_word    (lane_norm_word[lane]),
      .norm_real    (lane_norm_real[lane]),
      .norm_imag    (lane_norm_imag[lane])
    );
  end

  // finalize
  logic [31:0] estimate;
  logic [31:0] output_word;

  xtc_part_finalize u_finalize (
    .clk             (clk),
    .accumulate_line (accumulate_line),
    .y               (y),
    .finalize        (finalize),
    .acc_real        (acc_real),
    .acc_imag        (acc_imag),
    .norm_real       (lane_norm_real[LANES-1]),
    .norm_imag       (lane_norm_imag[LANES-1]),
    .preload_real    (preload_real),
    .preload_imag    (preload_imag),
    .estimate        (estimate),
    .last_estimate   (last_estimate),
    .output_word     (output_word)
  );

  // output beat register
  logic         out_beat_full;
  logic         out_beat_set;
  logic [127:0] out_beat;
  logic         release_out_beat;

  xtc_part_out_beat u_out_beat (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .alloc        (start & start_sweep),
    .alloc_set    (start_set),
    .write        (lane_norm_valid[LANES-1]),
    .word         (lane_norm_word[LANES-1]),
    .data         (output_word),
    .release_beat (release_out_beat),
    .busy         (out_beat_busy),
    .full         (out_beat_full),
    .set          (out_beat_set),
    .beat         (out_beat)
  );

  // ring output
  logic                  send_valid;
  logic                  send_ready;
  logic [RING_WIDTH-1:0] send_data;
  logic [1:0]            forward_estimate;
  logic [1:0]            forward_index;
  logic [1:0]            forward_output;
  logic [1:0]            own_sent;
  logic [1:0]            release_set;

  xtc_part_ring_out u_ring_out (
    .clk              (clk),
    .rst_n            (reset_n),
    .part_id          (part),
    .set_busy         (set_busy),
    .set_started      (set_started),
    .set_complete     (set_complete),
    .set_lines_done   (set_lines_done),
    .set_own_sent     (set_own_sent),
    .set_present      (set_present),
    .set_forwarded    (set_forwarded),
    .set_output_count (set_output_count),
    .set_tone         (set_tone),
    .set_sweep        (set_sweep),
    .set_sos          (set_sos),
    .set_sync         (set_sync),
    .set_entries      (set_entries),
    .pass_head        (pass_head),
    .out_beat_full    (out_beat_full),
    .out_beat_set     (out_beat_set),
    .out_beat         (out_beat),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_data        (send_data),
    .forward_estimate (forward_estimate),
    .forward_index    (forward_index),
    .forward_output   (forward_output),
    .pass_pop         (pass_pop),
    .own_sent         (own_sent),
    .release_set      (release_set),
    .release_out_beat (release_out_beat)
  );

  xtc_part_output_skid #(
    .WIDTH (RING_WIDTH)
  ) u_rout (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (send_valid),
    .in_ready  (send_ready),
    .in_data   (send_data),
    .out_valid (rout_valid),
    .out_ready (rout_ready),
    .out_data  ({rout_head, rout_data})
  );

  // estimate sets
  for (genvar set = 0; set < 2; set++) begin : g_set
    xtc_part_estimate_set u_set (
      .clk               (clk),
      .rst_n             (reset_n),
      .scan_en           (scan_en),
      .alloc             (alloc[set]),
      .alloc_tone        (beat_head.tone),
      .alloc_sweep       (beat_head.sweep),
      .alloc_sos         (beat_head.sos),
      .alloc_sync        (beat_head.sync),
      .beat_write        (estimate_write[set]),
      .beat_index        (beat_index),
      .beat_data         (beat[BEAT_WIDTH-1:0]),
      .beat_last         (last_received[set]),
      .output_received   (output_received[set]),
      .start             (start & (start_set == 1'(set))),
      .line_write        (finalize & (finalize_set == 1'(set))),
      .line_index        (finalize_line),
      .line_data         (estimate),
      .lines_final       (finalize_last & (finalize_set == 1'(set))),
      .forward_estimate  (forward_estimate[set]),
      .forward_index     (forward_index),
      .forward_output    (forward_output[set]),
      .own_sent          (own_sent[set]),
      .release_set       (release_set[set]),
      .busy              (set_busy[set]),
      .started           (set_started[set]),
      .complete          (set_complete[set]),
      .lines_done        (set_lines_done[set]),
      .own_estimate_sent (set_own_sent[set]),
      .present           (set_present[set]),
      .forwarded         (set_forwarded[set]),
      .output_count      (set_output_count[set]),
      .tone              (set_tone[set]),
      .sweep             (set_sweep[set]),
      .sos               (set_sos[set]),
      .sync              (set_sync[set]),
      .entries           (set_entries[set])
    );
  end

endmodule

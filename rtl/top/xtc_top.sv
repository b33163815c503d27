module xtc_top
  import xtc_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       tin_valid,
  output logic                       tin_ready,
  input  logic [127:0]               tin_data,
  input  logic                       tin_sos,
  input  logic                       tin_sync,

  output logic                       tout_valid,
  input  logic                       tout_ready,
  output logic [127:0]               tout_data,
  output logic                       tout_sos,
  output logic                       tout_sync,

  input  logic                       cin_valid,
  output logic                       cin_ready,
  input  logic [31:0]                cin_data,
  input  logic                       cin_last,

  output logic                       cout_valid,
  input  logic                       cout_ready,
  output logic [31:0]                cout_data,
  output logic                       cout_last,

  input  logic                       scan_clk0,
  input  logic                       scan_clk1,
  input  logic                       scan_clk2,
  input  logic                       scan_clk3,
  input  logic                       scan_clk4,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int BEAT = xtc_pkg::BEAT_WIDTH;
  localparam int HEAD = xtc_pkg::HEAD_WIDTH;
  localparam int RING = xtc_pkg::RING_WIDTH;
  localparam int CHAINS = xtc_pkg::SCAN_CHAINS;

  logic                            top_clock;
  logic [3:0]                      part_clock;
  logic                            top_rst_n;

  logic                            tap_valid;
  logic [1:0]                      tap_beat;
  logic [8:0]                      tap_tone;
  logic                            tap_sos;
  logic                            tap_sync;
  logic [BEAT-1:0]                 tap_data;
  logic                            head_valid;
  logic [BEAT-1:0]                 head_data;
  logic [8:0]                      head_tone;
  logic                            head_sos;
  logic                            head_sync;
  logic                            head_pop;
  logic                            input_idle;
  logic                            unmapped_tone;

  logic                            entry_valid;
  logic                            entry_ready;
  logic [RING-1:0]                 entry_data;
  logic                            return_valid;
  logic                            return_ready;
  logic [RING-1:0]                 return_data;
  logic                            back_valid;
  logic                            back_ready;
  logic [RING-1:0]                 back_data;
  logic [RING_COUNT_WIDTH-1:0]     ring_tones;
  logic                            tone_delivered;
  logic                            leave_valid;
  logic                            leave_ready;
  logic [TONE_WIDTH-1:0]           leave_data;
  logic                            output_empty;

  logic                            rin_valid [4];
  logic                            rin_ready [4];
  logic [BEAT-1:0]                 rin_data [4];
  logic [HEAD-1:0]                 rin_head [4];
  logic                            rout_valid [4];
  logic                            rout_ready [4];
  logic [BEAT-1:0]                 rout_data [4];
  logic [HEAD-1:0]                 rout_head [4];
  logic [RING-1:0]                 partition_0_data;
  logic [RING-1:0]                 corner_data;

  logic [3:0]                      ctl_req_valid;
  logic [3:0]                      ctl_req_ready;
  logic [3:0][xtc_pkg::CTL_REQ_WIDTH-1:0] ctl_req_data;
  logic [3:0]                      ctl_rsp_valid;
  logic [3:0]                      ctl_rsp_ready;
  logic [3:0][xtc_pkg::CTL_RSP_WIDTH-1:0] ctl_rsp_data;

  logic                            reply_valid;
  logic                            reply_ready;
  logic [31:0]                     reply_word;
  logic                            reply_last;
  logic                            reply_sent;
  logic                            error_reply;
  logic                            control_issue;
  logic [1:0]                      control_partition;
  xtc_pkg::ctl_req_t               control_request;
  logic                            control_busy;
  logic                            write_pending;
  logic [4:0]                      write_group;
  logic [xtc_pkg::CTL_RSP_WIDTH-1:0] control_response;
  logic [7:0]                      partition_result;
  logic                            capture_arm;
  logic                            capture_read;
  logic [6:0]                      capture_slot;
  logic [3:0]                      capture_line;
  logic                            capture_read_valid;
  logic [31:0]                     capture_word;
  logic [1:0]                      capture_state;
  logic                            bist_start;
  logic                            bist_hold;
  logic                            partition_bist;
  logic [1:0]                      bist_state;
  logic [11:0]                     bist_fail;
  logic [1:0]                      status_index;
  logic [31:0]                     status_word;

  logic                            sram_bist_en;
  logic                            sram_bist_men;
  logic                            sram_bist_wen;
  logic                            sram_bist_ren;
  logic [8:0]                      sram_bist_addr;
  logic [31:0]                     sram_bist_din;
  logic                            sram_bist_hold;
  logic [4*32-1:0]                 sram_data;

  // shift group clocks, each mux is placed at its partition's clock pin
  xtc_clock_mux u_clock_mux_0 (
    .clk_func  (clk),
    .clk_scan  (scan_clk0),
    .test_mode (test_mode),
    .clk_out   (part_clock[0])
  );

  xtc_clock_mux u_clock_mux_1 (
    .clk_func  (clk),
    .clk_scan  (scan_clk1),
    .test_mode (test_mode),
    .clk_out   (part_clock[1])
  );

  xtc_clock_mux u_clock_mux_2 (
    .clk_func  (clk),
    .clk_scan  (scan_clk2),
    .test_mode (test_mode),
    .clk_out   (part_clock[2])
  );

  xtc_clock_mux u_clock_mux_3 (
    .clk_func  (clk),
    .clk_scan  (scan_clk3),
    .test_mode (test_mode),
    .clk_out   (part_clock[3])
  );

  xtc_clock_mux u_clock_mux_4 (
    .clk_func  (clk),
    .clk_scan  (scan_clk4),
    .test_mode (test_mode),
    .clk_out   (top_clock)
  );

  // partitions synchronize rst_n themselves
  xtc_reset_sync u_reset_sync (
    .clk       (top_clock),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (top_rst_n)
  );

  // tone input and capture
  xtc_tone_input u_tone_input (
    .clk           (top_clock),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .tin_valid     (tin_valid),
    .tin_ready     (tin_ready),
    .tin_data      (tin_data),
    .tin_sos       (tin_sos),
    .tin_sync      (tin_sync),
    .hold          (bist_hold),
    .idle          (input_idle),
    .unmapped_tone (unmapped_tone),
    .tap_valid     (tap_valid),
    .tap_beat      (tap_beat),
    .tap_tone      (tap_tone),
    .tap_sos       (tap_sos),
    .tap_sync      (tap_sync),
    .tap_data      (tap_data),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tone     (head_tone),
    .head_sos      (head_sos),
    .head_sync     (head_sync),
    .head_pop      (head_pop)
  );

  xtc_capture u_capture (
    .clk        (top_clock),
    .rst_n      (top_rst_n),
    .tap_valid  (tap_valid),
    .tap_beat   (tap_beat),
    .tap_tone   (tap_tone),
    .tap_sos    (tap_sos),
    .tap_sync   (tap_sync),
    .tap_data   (tap_data),
    .arm        (capture_arm),
    .read       (capture_read),
    .read_slot  (capture_slot),
    .read_line  (capture_line),
    .read_valid (capture_read_valid),
    .read_word  (capture_word),
    .state      (capture_state),
    .bist_en    (sram_bist_en),
    .bist_men   (sram_bist_men),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_din   (sram_bist_din),
    .bist_hold  (sram_bist_hold),
    .scan_en    (scan_en),
    .pin_data   (sram_data)
  );

  // entry to partition 0
  xtc_ring_entry u_entry (
    .clk            (top_clock),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .new_valid      (head_valid),
    .new_data       (head_data),
    .new_tone       (head_tone),
    .new_sos        (head_sos),
    .new_sync       (head_sync),
    .new_pop        (head_pop),
    .write_pending  (write_pending),
    .write_group    (write_group),
    .return_valid   (back_valid),
    .return_ready   (back_ready),
    .return_data    (back_data),
    .tone_delivered (tone_delivered),
    .ring_tones     (ring_tones),
    .out_valid      (entry_valid),
    .out_ready      (entry_ready),
    .out_data       (entry_data)
  );

  xtc_link_chain #(.WIDTH(RING), .STAGES(ENTRY_STAGES)) u_entry_stages (
    .clk       (top_clock),
    .rst_n     (top_rst_n),
    .in_valid  (entry_valid),
    .in_ready  (entry_ready),
    .in_data   (entry_data),
    .out_valid (rin_valid[0]),
    .out_ready (rin_ready[0]),
    .out_data  (partition_0_data)
  );

  assign rin_head[0] = partition_0_data[RING-1 -: HEAD];
  assign rin_data[0] = partition_0_data[BEAT-1:0];

  // partitions, 0 to 1 and 2 to 3 face each other
  assign rin_valid[1] = rout_valid[0];
  assign rout_ready[0] = rin_ready[1];
  assign rin_data[1] = rout_data[0];
  assign rin_head[1] = rout_head[0];

  xtc_link_stage #(.WIDTH(RING)) u_corner_stage (
    .clk       (top_clock),
    .rst_n     (top_rst_n),
    .in_valid  (rout_valid[1]),
    .in_ready  (rout_ready[1]),
    .in_data   ({rout_head[1], rout_data[1]}),
    .out_valid (rin_valid[2]),
    .out_ready (rin_ready[2]),
    .out_data  (corner_data)
  );

  assign rin_head[2] = corner_data[RING-1 -: HEAD];
  assign rin_data[2] = corner_data[BEAT-1:0];

  assign rin_valid[3] = rout_valid[2];
  assign rout_ready[2] = rin_ready[3];
  assign rin_data[3] = rout_data[2];
  assign rin_head[3] = rout_head[2];

  xtc_part u_part_0 (
    .clk           (part_clock[0]),
    .rst_n         (rst_n),
    .part_id       (2'd0),
    .rin_valid     (rin_valid[0]),
    .rin_ready     (rin_ready[0]),
    .rin_data      (rin_data[0]),
    .rin_head      (rin_head[0]),
    .rout_valid    (rout_valid[0]),
    .rout_ready    (rout_ready[0]),
    .rout_data     (rout_data[0]),
    .rout_head     (rout_head[0]),
    .ctl_req_valid (ctl_req_valid[0]),
    .ctl_req_ready (ctl_req_ready[0]),
    .ctl_req_data  (ctl_req_data[0]),
    .ctl_rsp_valid (ctl_rsp_valid[0]),
    .ctl_rsp_ready (ctl_rsp_ready[0]),
    .ctl_rsp_data  (ctl_rsp_data[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*CHAINS +: CHAINS]),
    .scan_out      (scan_out[0*CHAINS +: CHAINS])
  );

  xtc_part u_part_1 (
    .clk           (part_clock[1]),
    .rst_n         (rst_n),
    .part_id       (2'd1),
    .rin_valid     (rin_valid[1]),
    .rin_ready     (rin_ready[1]),
    .rin_data      (rin_data[1]),
    .rin_head      (rin_head[1]),
    .rout_valid    (rout_valid[1]),
    .rout_ready    (rout_ready[1]),
    .rout_data     (rout_data[1]),
    .rout_head     (rout_head[1]),
    .ctl_req_valid (ctl_req_valid[1]),
    .ctl_req_ready (ctl_req_ready[1]),
    .ctl_req_data  (ctl_req_data[1]),
    .ctl_rsp_valid (ctl_rsp_valid[1]),
    .ctl_rsp_ready (ctl_rsp_ready[1]),
    .ctl_rsp_data  (ctl_rsp_data[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*CHAINS +: CHAINS]),
    .scan_out      (scan_out[1*CHAINS +: CHAINS])
  );

  xtc_part u_part_2 (
    .clk           (part_clock[2]),
    .rst_n         (rst_n),
    .part_id       (2'd2),
    .rin_valid     (rin_valid[2]),
    .rin_ready     (rin_ready[2]),
    .rin_data      (rin_data[2]),
    .rin_head      (rin_head[2]),
    .rout_valid    (rout_valid[2]),
    .rout_ready    (rout_ready[2]),
    .rout_data     (rout_data[2]),
    .rout_head     (rout_head[2]),
    .ctl_req_valid (ctl_req_valid[2]),
    .ctl_req_ready (ctl_req_ready[2]),
    .ctl_req_data  (ctl_req_data[2]),
    .ctl_rsp_valid (ctl_rsp_valid[2]),
    .ctl_rsp_ready (ctl_rsp_ready[2]),
    .ctl_rsp_data  (ctl_rsp_data[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*CHAINS +: CHAINS]),
    .scan_out      (scan_out[2*CHAINS +: CHAINS])
  );

  xtc_part u_part_3 (
    .clk           (part_clock[3]),
    .rst_n         (rst_n),
    .part_id       (2'd3),
    .rin_valid     (rin_valid[3]),
    .rin_ready     (rin_ready[3]),
    .rin_data      (rin_data[3]),
    .rin_head      (rin_head[3]),
    .rout_valid    (rout_valid[3]),
    .rout_ready    (rout_ready[3]),
    .rout_data     (rout_data[3]),
    .rout_head     (rout_head[3]),
    .ctl_req_valid (ctl_req_valid[3]),
    .ctl_req_ready (ctl_req_ready[3]),
    .ctl_req_data  (ctl_req_data[3]),
    .ctl_rsp_valid (ctl_rsp_valid[3]),
    .ctl_rsp_ready (ctl_rsp_ready[3]),
    .ctl_rsp_data  (ctl_rsp_data[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*CHAINS +: CHAINS]),
    .scan_out      (scan_out[3*CHAINS +: CHAINS])
  );

  // the top's own chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[SCAN_CHAINS_TOP-1 -: SCAN_CHAINS_OWN];
  assign scan_out[SCAN_CHAINS_TOP-1 -: SCAN_CHAINS_OWN] = '0;

  // exit, return path and output
  xtc_ring_exit u_exit (
    .clk            (top_clock),
    .rst_n          (top_rst_n),
    .rin_valid      (rout_valid[3]),
    .rin_ready      (rout_ready[3]),
    .rin_data       (rout_data[3]),
    .rin_head       (rout_head[3]),
    .return_valid   (return_valid),
    .return_ready   (return_ready),
    .return_data    (return_data),
    .tone_valid     (leave_valid),
    .tone_ready     (leave_ready),
    .tone_data      (leave_data),
    .tone_delivered (tone_delivered)
  );

  xtc_link_chain #(.WIDTH(RING), .STAGES(RETURN_STAGES)) u_return_path (
    .clk       (top_clock),
    .rst_n     (top_rst_n),
    .in_valid  (return_valid),
    .in_ready  (return_ready),
    .in_data   (return_data),
    .out_valid (back_valid),
    .out_ready (back_ready),
    .out_data  (back_data)
  );

  xtc_tone_output u_tone_output (
    .clk        (top_clock),
    .rst_n      (top_rst_n),
    .in_valid   (leave_valid),
    .in_ready   (leave_ready),
    .in_data    (leave_data),
    .tout_valid (tout_valid),
    .tout_ready (tout_ready),
    .tout_data  (tout_data),
    .tout_sos   (tout_sos),
    .tout_sync  (tout_sync),
    .empty      (output_empty)
  );

  // configuration and control
  xtc_packet_decoder u_decoder (
    .clk                (top_clock),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .cin_valid          (cin_valid),
    .cin_ready          (cin_ready),
    .cin_data           (cin_data),
    .cin_last           (cin_last),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_word         (reply_word),
    .reply_last         (reply_last),
    .reply_sent         (reply_sent),
    .error_reply        (error_reply),
    .control_issue      (control_issue),
    .control_partition  (control_partition),
    .control_request    (control_request),
    .write_pending      (write_pending),
    .write_group        (write_group),
    .control_busy       (control_busy),
    .control_response   (control_response),
    .capture_arm        (capture_arm),
    .capture_read       (capture_read),
    .capture_slot       (capture_slot),
    .capture_line       (capture_line),
    .capture_read_valid (capture_read_valid),
    .capture_word       (capture_word),
    .capture_state      (capture_state),
    .bist_start         (bist_start),
    .bist_state         (bist_state),
    .status_index       (status_index),
    .status_word        (status_word)
  );

  xtc_reply_builder u_reply (
    .clk        (top_clock),
    .rst_n      (top_rst_n),
    .word_valid (reply_valid),
    .word_ready (reply_ready),
    .word_data  (reply_word),
    .word_last  (reply_last),
    .cout_valid (cout_valid),
    .cout_ready (cout_ready),
    .cout_data  (cout_data),
    .cout_last  (cout_last),
    .reply_sent (reply_sent)
  );

  xtc_control_bus u_control_bus (
    .clk             (top_clock),
    .rst_n           (top_rst_n),
    .issue           (control_issue),
    .issue_partition (control_partition),
    .issue_request   (control_request),
    .bist_issue      (partition_bist),
    .busy            (control_busy),
    .response_data   (control_response),
    .bist_result     (partition_result),
    .ctl_req_valid   (ctl_req_valid),
    .ctl_req_ready   (ctl_req_ready),
    .ctl_req_data    (ctl_req_data),
    .ctl_rsp_valid   (ctl_rsp_valid),
    .ctl_rsp_ready   (ctl_rsp_ready),
    .ctl_rsp_data    (ctl_rsp_data)
  );

  xtc_status u_status (
    .clk           (top_clock),
    .rst_n         (top_rst_n),
    .unmapped_tone (unmapped_tone),
    .error_reply   (error_reply),
    .capture_state (capture_state),
    .bist_state    (bist_state),
    .ring_tones    (ring_tones),
    .bist_fail     (bist_fail),
    .index         (status_index),
    .word          (status_word)
  );

  xtc_bist_control u_bist (
    .clk              (top_clock),
    .rst_n            (top_rst_n),
    .start            (bist_start),
    .input_idle       (input_idle),
    .ring_empty       (ring_tones == '0),
    .output_empty     (output_empty),
    .hold             (bist_hold),
    .partition_issue  (partition_bist),
    .control_busy     (control_busy),
    .partition_result (partition_result),
    .sram_bist_en     (sram_bist_en),
    .sram_bist_men    (sram_bist_men),
    .sram_bist_wen    (sram_bist_wen),
    .sram_bist_ren    (sram_bist_ren),
    .sram_bist_addr   (sram_bist_addr),
    .sram_bist_din    (sram_bist_din),
    .sram_bist_hold   (sram_bist_hold),
    .sram_data        (sram_data),
    .state            (bist_state),
    .fail             (bist_fail)
  );

endmodule

module xtc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_BUS   = 512;
  localparam int TONE_DEPTH = 4096;
  localparam int WORD_DEPTH = 16384;
  localparam int MAX_TONES  = 1024;

  localparam int LINES            = 16;
  localparam int GROUPS           = 28;
  localparam int TONE_CYCLES      = 64;
  localparam int PARTITION_CYCLES = 33;
  localparam int LEAD_FIRST       = 102;
  localparam int LEAD_STEP        = 4;
  localparam int WRITE_CYCLES     = 150;
  localparam int PROGRESS_CYCLES  = 1000;
  localparam int RESET_IN_MARCH   = 1000;
  localparam int WINDOW_TONES_MIN = 256;

  localparam int LATENCY_CYCLES = 315;
  localparam int LATENCY_LIMIT  = 330;
  localparam int PAIR_GAPS [8]  = '{65, 80, 97, 111, 128, 150, 190, 250};
  localparam int RELEASE_BEATS [8] = '{4, 8, 1, 12, 6, 4, 20, 2};
  localparam int BURST_TONES    = 6;
  localparam int PARK_CYCLES    = 400;
  localparam int RELEASE_PHASE [4] = '{0, 16, 32, 48};

  // A write waits for at most one pass of its group through the ring, which is its 16 tones
  // entering one every 64 cycles and the 330-cycle latency of the last (1354 cycles). The row then
  // gets the 150 cycles allowed to any held write once its group has left, so the reply must come
  // within 1504 cycles of the request's last word.
  localparam int GROUP_TONES       = 16;
  localparam int HELD_WRITE_START  = 1000;
  localparam int HELD_WRITE_CYCLES = GROUP_TONES * TONE_CYCLES + LATENCY_LIMIT + WRITE_CYCLES;

  localparam int PACE_FULL   = 0;
  localparam int PACE_TONE64 = 1;
  localparam int PACE_STALL  = 2;

  localparam logic [2:0] CHECK_EXACT       = 3'd0;
  localparam logic [2:0] CHECK_COUNTS      = 3'd1;
  localparam logic [2:0] CHECK_POLL_COUNTS = 3'd2;
  localparam logic [2:0] CHECK_POLL_STATE  = 3'd3;
  localparam logic [2:0] CHECK_POLL_FAIL   = 3'd4;

  localparam logic [15:0] TAG_NONE = 16'h0000;
  localparam logic [15:0] TAG_OWN  = 16'hfffc;
  localparam logic [15:0] TAG_POLL = 16'hfffd;
  localparam logic [15:0] TAG_BIST = 16'hfffe;

  // status read, and a coefficient read of group 3 line 10 with spare bits set for the echo
  localparam logic [31:0] POLL_HEADER = 32'h6000_0000;
  localparam logic [31:0] BUSY_HEADER = 32'h20a3_6adc;
  localparam logic [31:0] BIST_HEADER = 32'h5000_0000;

  typedef struct packed {
    logic [15:0] tag;
    logic        first;
    logic        last;
    logic [31:0] data;
  } request_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [2:0]  check;
    logic [32:0] mask;
    logic [32:0] word;
  } reply_t;

  typedef logic [33:0]  word_queue_t[$];
  typedef logic [129:0] beat_queue_t[$];
  typedef int           int_queue_t[$];

  // ports
  logic                clk;
  logic                rst_n;
  logic                tin_valid;
  wire                 tin_ready;
  logic [127:0]        tin_data;
  logic                tin_sos;
  logic                tin_sync;
  wire                 tout_valid;
  logic                tout_ready;
  wire  [127:0]        tout_data;
  wire                 tout_sos;
  wire                 tout_sync;
  logic                cin_valid;
  wire                 cin_ready;
  logic [31:0]         cin_data;
  logic                cin_last;
  wire                 cout_valid;
  logic                cout_ready;
  wire  [31:0]         cout_data;
  wire                 cout_last;
  logic [4:0]          scan_clk;
  logic                test_mode;
  logic                scan_en;
  logic [SCAN_BUS-1:0] scan_in;
  wire  [SCAN_BUS-1:0] scan_out;

  // the scan buses are wider than any chain count, so every scan_in bit of the design is
  // driven whatever width synthesis gives the port
  xtc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_valid  (tin_valid),
    .tin_ready  (tin_ready),
    .tin_data   (tin_data),
    .tin_sos    (tin_sos),
    .tin_sync   (tin_sync),
    .tout_valid (tout_valid),
    .tout_ready (tout_ready),
    .tout_data  (tout_data),
    .tout_sos   (tout_sos),
    .tout_sync  (tout_sync),
    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready),
    .cin_data   (cin_data),
    .cin_last   (cin_last),
    .cout_valid (cout_valid),
    .cout_ready (cout_ready),
    .cout_data  (cout_data),
    .cout_last  (cout_last),
    .scan_clk0  (scan_clk[0]),
    .scan_clk1  (scan_clk[1]),
    .scan_clk2  (scan_clk[2]),
    .scan_clk3  (scan_clk[3]),
    .scan_clk4  (scan_clk[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case files
  xtc_tb_hexfile #(.NAME("setup_cin.hex"),  .WIDTH(34),  .DEPTH(WORD_DEPTH)) setup_cin_file ();
  xtc_tb_hexfile #(.NAME("setup_cout.hex"), .WIDTH(34),  .DEPTH(WORD_DEPTH)) setup_cout_file ();
  xtc_tb_hexfile #(.NAME("live_cin.hex"),   .WIDTH(34),  .DEPTH(WORD_DEPTH)) live_cin_file ();
  xtc_tb_hexfile #(.NAME("live_cout.hex"),  .WIDTH(34),  .DEPTH(WORD_DEPTH)) live_cout_file ();
  xtc_tb_hexfile #(.NAME("after_cin.hex"),  .WIDTH(34),  .DEPTH(WORD_DEPTH)) after_cin_file ();
  xtc_tb_hexfile #(.NAME("after_cout.hex"), .WIDTH(34),  .DEPTH(WORD_DEPTH)) after_cout_file ();
  xtc_tb_hexfile #(.NAME("post_cin.hex"),   .WIDTH(34),  .DEPTH(WORD_DEPTH)) post_cin_file ();
  xtc_tb_hexfile #(.NAME("post_cout.hex"),  .WIDTH(34),  .DEPTH(WORD_DEPTH)) post_cout_file ();
  xtc_tb_hexfile #(.NAME("tin.hex"),        .WIDTH(131), .DEPTH(TONE_DEPTH)) tin_file ();
  xtc_tb_hexfile #(.NAME("tout.hex"),       .WIDTH(130), .DEPTH(TONE_DEPTH)) tout_file ();
  xtc_tb_hexfile #(.NAME("tout_new.hex"),   .WIDTH(130), .DEPTH(TONE_DEPTH)) tout_new_file ();
  xtc_tb_hexfile #(.NAME("post_tin.hex"),   .WIDTH(130), .DEPTH(TONE_DEPTH)) post_tin_file ();
  xtc_tb_hexfile #(.NAME("post_tout.hex"),  .WIDTH(130), .DEPTH(TONE_DEPTH)) post_tout_file ();
  xtc_tb_hexfile #(.NAME("post_tout_new.hex"), .WIDTH(130), .DEPTH(TONE_DEPTH)) post_tout_new_file ();

  word_queue_t setup_req, setup_rep, live_req, live_rep, after_req, after_rep, post_req, post_rep;
  beat_queue_t main_in, main_out, main_new, post_in, post_out, post_new, no_beats;

  // run control
  string test;
  real   period;
  int    fail_bit;
  int    expected_fail;
  bit    clock_on;
  bit    judging;
  bit    in_reset;
  int    cycle;
  int    release_edges;
  int    last_activity;
  bit    watch_post_reset;

  // tone input
  beat_queue_t tin_beats;
  int          tin_next;
  int          tin_stop;
  bit          tin_taken;
  int          tin_gap;
  bit          tin_hold;
  int          tin_hold_at;
  int          tin_blocked;
  int          pace;
  int          tone_due_cycle;
  int          tone_index;
  int          unmapped;
  int          in_cycle [MAX_TONES];
  realtime     in_time [MAX_TONES];
  bit          beats_apart [MAX_TONES];
  bit          window_tone [MAX_TONES];
  int          latency_expected [MAX_TONES];
  bit          contended [MAX_TONES];
  string       arrival [MAX_TONES];

  // tone output
  string       tout_name;
  beat_queue_t tout_beats;
  beat_queue_t tout_alt;
  bit          tout_dual;
  int          tout_next;
  int          tout_stop;
  int          tones_out;
  bit          tout_pending;
  logic [129:0] tout_held;
  bit          old_match;
  bit          new_match;
  int          out_cycle [MAX_TONES];
  bit          ready_low [MAX_TONES];
  int          stuck_cycles;

  // power window: 32 sample fields, then one set for each group
  logic [15:0] scale_ones [32 + GROUPS];
  logic [15:0] scale_zeros [32 + GROUPS];
  logic [15:0] scale_tops [32 + GROUPS];
  logic [15:0] spread [32];

  // configuration port
  request_t    cin_words[$];
  bit          cin_taken;
  int          cin_gap;
  bit          cin_stalls;
  bit          cout_random;
  reply_t      reply_expect[$];
  int          requests_done;
  int          replies_started;
  int          replies_done;
  int          error_replies;
  int          own_errors;
  bit          reply_first;
  int          reply_word;
  bit          cout_pending;
  logic [32:0] cout_held;
  int          last_reply_cycle;
  int          tag_first_cycle[int];
  int          tag_last_cycle[int];
  int          tag_reply_cycle[int];

  // bist
  bit          bist_reply_seen;
  bit          poll_done;
  int          poll_state;
  int          poll_fail;
  int          poll_accept_cycle;
  int          bist_start_cycle;
  realtime     bist_start_time;
  realtime     edge_time;
  bit          ready_guard;
  int          guard_from_beat;
  int          ready_high_cycle;

  // coefficient writes during traffic
  int          tone_group [MAX_TONES];
  int          live_group[$];
  int          live_opcode[$];
  bit          group_new [32];
  int          group_old_tones [32];
  int          group_new_tones [32];
  int          longest_write;
  int          rows_written;
  bit          rows_busy;

  // shift
  bit          shift_run;

  task automatic fail(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int_queue_t packet_starts(input word_queue_t words);
    int_queue_t starts;
    int         open;

    open = 0;
    for (int i = 0; i < words.size(); i++) begin
      if (open == 0)
        starts.push_back(i);
      open = words[i][32] ? 0 : 1;
    end
    starts.push_back(words.size());
    return starts;
  endfunction

  function automatic word_queue_t words_of(input int count, input int which);
    word_queue_t words;

    for (int i = 1; i <= count; i++)
      case (which)
        0: words.push_back(setup_cin_file.entry[i]);
        1: words.push_back(setup_cout_file.entry[i]);
        2: words.push_back(live_cin_file.entry[i]);
        3: words.push_back(live_cout_file.entry[i]);
        4: words.push_back(after_cin_file.entry[i]);
        5: words.push_back(after_cout_file.entry[i]);
        6: words.push_back(post_cin_file.entry[i]);
        default: words.push_back(post_cout_file.entry[i]);
      endcase
    return words;
  endfunction

  function automatic beat_queue_t beats_of(input int count, input int which);
    beat_queue_t beats;

    for (int i = 1; i <= count; i++)
      case (which)
        0: beats.push_back(tin_file.entry[i][129:0]);
        1: beats.push_back(tout_file.entry[i]);
        2: beats.push_back(tout_new_file.entry[i]);
        3: beats.push_back(post_tin_file.entry[i]);
        4: beats.push_back(post_tout_file.entry[i]);
        default: beats.push_back(post_tout_new_file.entry[i]);
      endcase
    return beats;
  endfunction

  // request and reply queues
  task automatic queue_packets(input word_queue_t req, input word_queue_t rep, input int first,
                               input int last, input int tag_base);
    int_queue_t  req_starts;
    int_queue_t  rep_starts;
    logic [31:0] header;
    logic [15:0] tag;
    logic [2:0]  check;

    req_starts = packet_starts(req);
    rep_starts = packet_starts(rep);
    if (req_starts.size() != rep_starts.size())
      fail($sformatf("case file error: %0d request packets but %0d replies",
                     req_starts.size() - 1, rep_starts.size() - 1));

    for (int p = first; p <= last; p++) begin
      header = req[req_starts[p]][31:0];
      tag = header[31:28] == 4'd5 ? TAG_BIST : tag_base == 0 ? TAG_NONE : 16'(tag_base + p);

      for (int w = req_starts[p]; w < req_starts[p+1]; w++)
        cin_words.push_back('{tag, w == req_starts[p], req[w][32], req[w][31:0]});

      // a word marked in bit 33 has unspecified data, and only its last bit is compared
      for (int w = rep_starts[p]; w < rep_starts[p+1]; w++) begin
        check = CHECK_EXACT;
        if (header[31:28] == 4'd6 && w == rep_starts[p] + 1 && rep[rep_starts[p]][27:24] == 4'd0)
          check = CHECK_COUNTS;
        reply_expect.push_back('{tag, check, rep[w][33] ? {1'b1, 32'd0} : {33{1'b1}}, rep[w][32:0]});
      end
    end
  endtask

  task automatic queue_all(input word_queue_t req, input word_queue_t rep, input int tag_base);
    if (req.size() != 0 || rep.size() != 0)
      queue_packets(req, rep, 0, packet_starts(req).size() - 2, tag_base);
  endtask

  task automatic queue_poll();
    poll_done = 1'b0;
    cin_words.push_back('{TAG_POLL, 1'b1, 1'b1, POLL_HEADER});
    reply_expect.push_back('{TAG_POLL, CHECK_EXACT, {33{1'b1}}, {1'b0, POLL_HEADER[31:28], 4'd0, POLL_HEADER[23:0]}});
    reply_expect.push_back('{TAG_POLL, CHECK_POLL_COUNTS, {33{1'b1}}, 33'd0});
    reply_expect.push_back('{TAG_POLL, CHECK_POLL_STATE, {1'b1, {25{1'b1}}, 7'd0}, 33'd0});
    reply_expect.push_back('{TAG_POLL, CHECK_POLL_FAIL, {1'b1, {20{1'b1}}, 12'd0}, {1'b1, 32'd0}});
  endtask

  task automatic start_tones(input beat_queue_t beats_in, input beat_queue_t beats_out,
                             input beat_queue_t beats_alt, input int mode, input string name);
    tin_beats = beats_in;
    tin_next = 0;
    tin_stop = beats_in.size();
    tin_hold = 1'b0;
    pace = mode;
    tone_due_cycle = 0;
    tout_name = name;
    tout_beats = beats_out;
    tout_alt = beats_alt;
    tout_dual = beats_alt.size() != 0;
    tout_next = 0;
    tout_stop = beats_out.size();
    tones_out = 0;
    for (int t = 0; t < MAX_TONES; t++) begin
      in_cycle[t] = -1;
      in_time[t] = 0.0;
      beats_apart[t] = 1'b0;
      out_cycle[t] = -1;
      ready_low[t] = 1'b0;
      latency_expected[t] = 0;
      contended[t] = 1'b0;
      arrival[t] = "";
    end
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_replies();
    while (cin_words.size() != 0 || reply_expect.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_tones();
    while (tin_next < tin_stop || tout_next < tout_stop)
      @(posedge clk);
  endtask

  // reset
  task automatic check_quiet(input string when);
    if (tin_ready || cin_ready || tout_valid || cout_valid)
      fail($sformatf("RESET %s at cycle %0d: tin_ready %b cin_ready %b tout_valid %b cout_valid %b",
                     when, cycle, tin_ready, cin_ready, tout_valid, cout_valid));
  endtask

  task automatic assert_reset(input bit judge_now);
    rst_n = 1'b0;
    in_reset = 1'b1;
    release_edges = 0;

    tin_valid = 1'b0;
    tin_taken = 1'b0;
    tin_gap = 0;
    tin_stop = tin_next;
    tout_stop = tout_next;
    tout_pending = 1'b0;
    tone_index = 0;
    unmapped = 0;

    cin_valid = 1'b0;
    cin_last = 1'b0;
    cin_taken = 1'b0;
    cin_gap = 0;
    cin_words.delete();
    reply_expect.delete();
    requests_done = 0;
    replies_started = 0;
    replies_done = 0;
    error_replies = 0;
    own_errors = 0;
    reply_first = 1'b1;
    cout_pending = 1'b0;

    // after a random start the flops can keep their state until the first clock edge in reset,
    // since no reset edge may reach them, so the first reset is judged from that edge on
    if (judge_now) begin
      judging = 1'b1;
      #(0.1 * period);
      check_quiet("just after rst_n fell");
    end else begin
      @(posedge clk);
      #(0.1 * period);
      judging = 1'b1;
    end
  endtask

  task automatic release_reset(input bit offer_post);
    rst_n = 1'b1;
    in_reset = 1'b0;
    if (offer_post) begin
      queue_all(post_req, post_rep, 0);
      watch_post_reset = 1'b1;
      if (cin_words.size() != 0) begin
        cin_valid = 1'b1;
        {cin_last, cin_data} = {cin_words[0].last, cin_words[0].data};
      end
    end
  endtask

  task automatic reset_pulse(input int cycles, input bit judge_now, input bit offer_post);
    realtime fall;

    @(posedge clk);
    #(0.3 * period);
    fall = $realtime;
    assert_reset(judge_now);
    #(fall + cycles * period - $realtime);
    release_reset(offer_post);
  endtask

  // the sram models lose their contents at reset. A continuous assignment to this $unit
  // variable does not wake the models in Verilator, so it is copied in a process.
  always @(rst_n)
    $unit::bench_rst_n = rst_n;

  // clock, whose rising edges stay away while clock_on is low
  initial begin
    clk = 1'b0;
    wait (clock_on);
    forever begin
      #(period / 2.0) clk = clock_on;
      #(period / 2.0) clk = 1'b0;
    end
  end

  // port monitor
  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
    if (judging) begin
      if (!rst_n || release_edges < 2)
        check_quiet(rst_n ? "before the synchronizer released" : "while rst_n was low");
      else begin
        sample_tin();
        sample_tout();
        sample_cin();
        sample_cout();
        check_progress();
        if (tin_next >= tin_stop && tout_next >= tout_stop && cin_words.size() == 0 && reply_expect.size() == 0)
          last_activity = cycle;
        else if (cycle - last_activity > 5000)
          fail($sformatf("HANG no transfer for 5000 cycles at cycle %0d: tin beat %0d of %0d, %s beat %0d of %0d, %0d request and %0d reply words left",
                         cycle, tin_next, tin_stop, tout_name, tout_next, tout_stop, cin_words.size(), reply_expect.size()));
      end
      if (rst_n && release_edges < 1000000)
        release_edges++;
    end
  end

  // with tout_ready high, a tone that is wholly inside must keep the output moving
  task automatic check_progress();
    if (tout_ready && !tout_valid && tout_next < tout_stop && tout_next / 4 < tin_next / 4)
      stuck_cycles++;
    else
      stuck_cycles = 0;
    if (stuck_cycles > PROGRESS_CYCLES)
      fail($sformatf("HANG tout_ready high for %0d cycles at cycle %0d with %0d tones accepted and %0d delivered",
                     PROGRESS_CYCLES, cycle, tin_next / 4, tout_next / 4));
  endtask

  task automatic sample_tin();
    int tone;

    if (ready_guard && tin_ready && ready_high_cycle < 0)
      ready_high_cycle = cycle;

    if (tin_valid && tin_ready) begin
      tone = tin_next / 4;
      if (tin_next % 4 == 0) begin
        in_cycle[tone] = cycle;
        in_time[tone] = $realtime;
        tone_due_cycle = cycle + 64;
        tone_index = tin_sos ? 0 : tone_index < 511 ? tone_index + 1 : 511;
        if (tone_index >= 448 && unmapped < 65535)
          unmapped++;
      end else if (cycle != in_cycle[tone] + tin_next % 4)
        beats_apart[tone] = 1'b1;
      tin_next++;
      tin_taken = 1'b1;
      last_activity = cycle;
      if (guard_from_beat == tin_next)
        ready_guard = 1'b1;
    end

    tin_blocked = tin_valid && !tin_ready ? tin_blocked + 1 : 0;
  endtask

  task automatic sample_tout();
    logic [129:0] got;
    int           tone;
    int           beat;

    if (!tout_ready && tin_next != 0)
      ready_low[(tin_next - 1) / 4] = 1'b1;

    got = {tout_sync, tout_sos, tout_data};
    if (tout_pending && (!tout_valid || got != tout_held))
      fail($sformatf("PROTOCOL tout dropped or changed a beat before it was accepted, cycle %0d", cycle));
    tout_pending = tout_valid && !tout_ready;
    tout_held = got;

    if (tout_valid && tout_ready) begin
      tone = tout_next / 4;
      beat = tout_next % 4;
      if (tout_next >= tout_stop)
        fail($sformatf("UNEXPECTED %s beat at cycle %0d after %0d tones: %h", tout_name, cycle, tones_out, got));

      if (!tout_dual) begin
        if (got != tout_beats[tout_next])
          fail($sformatf("MISMATCH %s tone %0d beat %0d: got %h expected %h",
                         tout_name, tone, beat, got, tout_beats[tout_next]));
      end else begin
        if (beat == 0) begin
          old_match = 1'b1;
          new_match = 1'b1;
        end
        old_match &= got == tout_beats[tout_next];
        new_match &= got == tout_alt[tout_next];
        if (!old_match && !new_match)
          fail($sformatf("MISMATCH %s tone %0d beat %0d: got %h expected %h or %h",
                         tout_name, tone, beat, got, tout_beats[tout_next], tout_alt[tout_next]));
      end

      if (beat == 3) begin
        out_cycle[tone] = cycle;
        tones_out++;
        if (latency_expected[tone] > 0 && !contended[tone] && cycle - in_cycle[tone] > LATENCY_LIMIT)
          fail($sformatf("LATENCY %s tone %0d took %0d cycles without contention, above the limit of %0d, arriving %s",
                         tout_name, tone, cycle - in_cycle[tone], LATENCY_LIMIT, arrival[tone]));
        if (latency_expected[tone] > 0 && cycle - in_cycle[tone] != latency_expected[tone])
          fail($sformatf("LATENCY %s tone %0d took %0d cycles, expected %0d, arriving %s",
                         tout_name, tone, cycle - in_cycle[tone], latency_expected[tone], arrival[tone]));
        if (tout_dual)
          judge_version(tone);
      end
      tout_next++;
      last_activity = cycle;
    end
  endtask

  task automatic sample_cin();
    request_t word;

    if (cin_valid && cin_ready) begin
      if (cin_words.size() == 0)
        fail($sformatf("BENCH request queue empty at cycle %0d", cycle));
      word = cin_words.pop_front();
      if (requests_done > replies_done)
        fail($sformatf("PROTOCOL request word %h accepted at cycle %0d before the previous reply was sent",
                       word.data, cycle));
      if (watch_post_reset) begin
        $display("reset: first request accepted at clock edge %0d after rst_n rose", release_edges + 1);
        watch_post_reset = 1'b0;
      end
      if (word.first && word.tag == TAG_BIST) begin
        bist_start_cycle = cycle;
        bist_start_time = $realtime;
      end
      if (word.first && word.tag == TAG_POLL)
        poll_accept_cycle = cycle;
      else if (word.first && word.tag != TAG_NONE && !tag_first_cycle.exists(int'(word.tag)))
        tag_first_cycle[int'(word.tag)] = cycle;
      if (word.last && word.tag != TAG_NONE)
        tag_last_cycle[int'(word.tag)] = cycle;
      if (word.last)
        requests_done++;
      cin_taken = 1'b1;
      last_activity = cycle;
    end
  endtask

  task automatic sample_cout();
    logic [32:0] got;
    logic [32:0] expected;
    reply_t      entry;

    got = {cout_last, cout_data};
    if (cout_pending && (!cout_valid || got != cout_held))
      fail($sformatf("PROTOCOL cout dropped or changed a word before it was accepted, cycle %0d", cycle));
    cout_pending = cout_valid && !cout_ready;
    cout_held = got;

    if (cout_valid && cout_ready) begin
      if (reply_expect.size() == 0)
        fail($sformatf("UNEXPECTED cout word %h at cycle %0d", got, cycle));
      entry = reply_expect.pop_front();
      reply_word = reply_first ? 0 : reply_word + 1;
      if (reply_first) begin
        replies_started++;
        if (replies_started > requests_done)
          fail($sformatf("PROTOCOL reply %h at cycle %0d before its request was complete", got, cycle));
      end

      expected = entry.word;
      case (entry.check)
        CHECK_COUNTS:
          expected[31:16] = 16'(int'(entry.word[31:16]) + own_errors > 65535 ? 65535 : int'(entry.word[31:16]) + own_errors);
        CHECK_POLL_COUNTS:
          expected = {1'b0, 16'(error_replies), 16'(unmapped)};
        default: ;
      endcase
      if ((got & entry.mask) != (expected & entry.mask))
        fail($sformatf("MISMATCH cout reply %0d word %0d: got %h expected %h", replies_started - 1,
                       reply_word, got, expected));

      case (entry.check)
        CHECK_POLL_STATE:
          poll_state = int'(got[3:2]);
        CHECK_POLL_FAIL: begin
          poll_fail = int'(got[11:0]);
          if (poll_state == 3 && got[11:0] != 12'(expected_fail))
            fail($sformatf("MISMATCH bist_fail %03h expected %03h", got[11:0], 12'(expected_fail)));
          poll_done = 1'b1;
        end
        default: ;
      endcase

      if (reply_first && got[27:24] != 4'd0) begin
        if (error_replies < 65535)
          error_replies++;
        if (entry.tag == TAG_OWN)
          own_errors++;
      end
      reply_first = got[32];
      if (got[32]) begin
        replies_done++;
        last_reply_cycle = cycle;
        if (entry.tag != TAG_NONE)
          tag_reply_cycle[int'(entry.tag)] = cycle;
        if (entry.tag == TAG_BIST)
          bist_reply_seen = 1'b1;
      end
      last_activity = cycle;
    end
  endtask

  // drivers
  always @(negedge clk) begin
    if (judging && !in_reset) begin
      if (tin_taken) begin
        tin_taken = 1'b0;
        tin_valid = 1'b0;
        if (pace == PACE_STALL && $urandom_range(1, 0) == 1)
          case (tin_next % 4)
            0:       tin_gap = $urandom_range(40, 1);
            3:       tin_gap = $urandom_range(80, 20);
            default: tin_gap = $urandom_range(6, 1);
          endcase

        // let the input buffer run dry now and then, so that a tone held before beat 3 enters
        // the ring with its beat 3 missing and partition 0 waits in line 0 for its upstream beat
        if (pace == PACE_STALL && tin_next % 4 == 0 && $urandom_range(2, 0) == 0)
          tin_gap += $urandom_range(300, 60);
      end
      if (!tin_valid) begin
        if (tin_gap > 0)
          tin_gap--;
        else if (tin_next < tin_stop && !(tin_hold && tin_next == tin_hold_at) &&
                 (pace != PACE_TONE64 || tin_next % 4 != 0 || cycle + 1 >= tone_due_cycle)) begin
          {tin_sync, tin_sos, tin_data} = tin_beats[tin_next];
          tin_valid = 1'b1;
        end
      end

      if (cin_taken) begin
        cin_taken = 1'b0;
        cin_valid = 1'b0;
        if (cin_stalls && $urandom_range(3, 0) == 0)
          cin_gap = $urandom_range(4, 1);
      end
      if (!cin_valid) begin
        if (cin_gap > 0)
          cin_gap--;
        else if (cin_words.size() != 0) begin
          {cin_last, cin_data} = {cin_words[0].last, cin_words[0].data};
          cin_valid = 1'b1;
        end
      end

      if (cout_random)
        cout_ready = $urandom_range(1, 0) == 1;
    end
  end

  // coefficient writes during traffic
  task automatic judge_version(input int tone);
    int group;
    int first_word;
    int last_reply;
    bit replied;
    bit is_new;

    group = tone_group[tone];
    if (group < 0 || old_match == new_match)
      return;
    is_new = new_match;

    first_word = -1;
    last_reply = -1;
    replied = 1'b1;
    for (int p = 0; p < live_group.size(); p++)
      if (live_opcode[p] == 1 && live_group[p] == group) begin
        if (tag_first_cycle.exists(p + 1) && (first_word < 0 || tag_first_cycle[p + 1] < first_word))
          first_word = tag_first_cycle[p + 1];
        if (!tag_reply_cycle.exists(p + 1))
          replied = 1'b0;
        else if (tag_reply_cycle[p + 1] > last_reply)
          last_reply = tag_reply_cycle[p + 1];
      end

    if (is_new) begin
      group_new[group] = 1'b1;
      group_new_tones[group]++;
      if (first_word < 0 || out_cycle[tone] < first_word)
        fail($sformatf("MISMATCH %s tone %0d of group %0d used the new row but left before the write began",
                       tout_name, tone, group));
    end else begin
      group_old_tones[group]++;
      if (group_new[group])
        fail($sformatf("MISMATCH %s tone %0d of group %0d used the old row after an earlier tone used the new one",
                       tout_name, tone, group));
      if (replied && last_reply >= 0 && in_cycle[tone] > last_reply)
        fail($sformatf("MISMATCH %s tone %0d of group %0d entered after the write reply but used the old row",
                       tout_name, tone, group));
    end
  endtask

  // the lowest rewritten group is written before its tones arrive and the next one while its
  // tones are in the ring, where the write is held. Every later write races its group's first
  // tone, which enters the ring about two tone periods after it was accepted and reaches
  // partition p some 33p cycles later. The write is sent ahead of that by a lead that shrinks by
  // four cycles from one write to the next, so that the first visit falls before, among and
  // after the eight words of the row as they reach the partition.
  task automatic run_live_writes();
    int_queue_t  starts;
    int          lowest;
    int          trigger;
    int          first_tone;
    int          writes;
    int          partition;
    int          delay;

    starts = packet_starts(live_req);
    lowest = 32;
    for (int p = 0; p + 1 < starts.size(); p++) begin
      live_opcode.push_back(int'(live_req[starts[p]][31:28]));
      live_group.push_back(int'(live_req[starts[p]][20:16]));
      if (live_opcode[p] == 1 && live_group[p] < lowest)
        lowest = live_group[p];
    end

    while (tin_next < 4)
      @(posedge clk);

    writes = 0;
    for (int p = 0; p < live_opcode.size(); p++) begin
      if (live_opcode[p] == 1 && live_group[p] > lowest) begin
        first_tone = -1;
        for (int t = 0; t < tin_stop / 4; t++)
          if (first_tone < 0 && tone_group[t] == live_group[p])
            first_tone = t;
        partition = int'(live_req[starts[p]][11:10]);

        if (writes == 0) begin
          trigger = first_tone < 0 ? 0 : 4 * (first_tone + 5);
          delay = 0;
        end else begin
          trigger = first_tone < 0 ? 0 : 4 * first_tone + 1;
          delay = 2 * TONE_CYCLES + PARTITION_CYCLES * partition - (LEAD_FIRST - LEAD_STEP * (writes - 1));
        end
        writes++;

        while (tin_next < trigger && tin_next < tin_stop)
          @(posedge clk);
        wait_cycles(delay);
      end
      queue_packets(live_req, live_rep, p, p, 1);
      while (reply_expect.size() != 0)
        @(posedge clk);
      if (live_opcode[p] == 1)
        check_write_wait(p);
    end
  endtask

  // once the last tone of its group has left, a held write must finish as if the ring were empty
  task automatic check_write_wait(input int p);
    int last_tone;
    int free_from;

    last_tone = -1;
    for (int t = 0; t < tin_stop / 4; t++)
      if (tone_group[t] == live_group[p])
        last_tone = t;
    if (last_tone >= 0 && out_cycle[last_tone] < 0)
      return;

    free_from = tag_last_cycle[p + 1];
    if (last_tone >= 0 && out_cycle[last_tone] > free_from)
      free_from = out_cycle[last_tone];
    if (tag_reply_cycle[p + 1] - free_from > longest_write)
      longest_write = tag_reply_cycle[p + 1] - free_from;
    if (tag_reply_cycle[p + 1] - free_from > WRITE_CYCLES)
      fail($sformatf("HOLD write of group %0d replied at cycle %0d, %0d cycles after its last word and the last tone of its group",
                     live_group[p], tag_reply_cycle[p + 1], tag_reply_cycle[p + 1] - free_from));
  endtask

  // a row written while its group streams through the ring without a gap
  task automatic run_held_write();
    int tag;
    int group;
    int line;
    int reply;
    int later_tones;

    if (packet_starts(post_req).size() != 2 || post_req[0][31:28] != 4'd1)
      fail("CASE FILE post_cin.hex must hold exactly one coefficient write");
    group = int'(post_req[0][20:16]);
    line = int'(post_req[0][11:8]);

    for (int g = 0; g < 32; g++) begin
      group_new[g] = 1'b0;
      group_old_tones[g] = 0;
      group_new_tones[g] = 0;
    end
    start_tones(post_in, post_out, post_new, PACE_TONE64, "post_tout");
    group_tones(post_in);

    while (in_cycle[0] < 0 || cycle < in_cycle[0] + HELD_WRITE_START)
      @(posedge clk);
    tag = live_opcode.size() + 1;
    live_opcode.push_back(1);
    live_group.push_back(group);
    queue_packets(post_req, post_rep, 0, 0, tag);

    while (!tag_reply_cycle.exists(tag)) begin
      @(negedge clk);
      if (tag_last_cycle.exists(tag) && !tag_reply_cycle.exists(tag) &&
          cycle - tag_last_cycle[tag] >= HELD_WRITE_CYCLES)
        fail($sformatf("HOLD write of group %0d line %0d not replied at cycle %0d, %0d cycles after its last word, with a tone of its group entering every %0d cycles",
                       group, line, cycle, cycle - tag_last_cycle[tag], TONE_CYCLES));
    end
    reply = tag_reply_cycle[tag] - tag_last_cycle[tag];
    wait_tones();

    // the wait is only tested if the stream outlasts it
    later_tones = 0;
    for (int t = 0; t < tin_stop / 4; t++)
      if (in_cycle[t] > tag_reply_cycle[tag])
        later_tones++;
    if (later_tones == 0)
      fail($sformatf("HOLD no tone of group %0d entered after the write replied at cycle %0d", group, tag_reply_cycle[tag]));
    else
      $display("coef_live: write of group %0d line %0d replied %0d cycles after its last word (at most %0d) while the group streamed, %0d tones with the old row and %0d with the new",
               group, line, reply, HELD_WRITE_CYCLES, group_old_tones[group], group_new_tones[group]);
  endtask

  // latency for every arrival phase
  task automatic expect_latency(input int tone, input int wait_cycles, input string note);
    latency_expected[tone] = LATENCY_CYCLES + wait_cycles;
    contended[tone] = wait_cycles != 0;
    arrival[tone] = note;
  endtask

  // A write holds only the tones of its own group, so a stream keeps its latency while the rows of
  // one partition are rewritten for a group one bit away from the stream's group 0.
  task automatic rewrite_rows(input int stream, input int streams, input int last_tone);
    int_queue_t starts;
    int         rows;

    while (rows_busy)
      @(posedge clk);
    rows_busy = 1'b1;
    starts = packet_starts(live_req);
    rows = (starts.size() - 1) / streams;
    for (int p = 0; rows > 0 && tout_next < 4 * last_tone; p = (p + 1) % rows) begin
      queue_packets(live_req, live_rep, stream * rows + p, stream * rows + p, 0);
      while (reply_expect.size() != 0)
        @(posedge clk);
      rows_written++;
    end
    rows_busy = 1'b0;
  endtask

  task automatic run_phases();
    int_queue_t starts;
    int         alone;
    int         pairs;
    int         streams;
    int         first;
    int         length;
    int         phase;
    int         gap;
    int         drained;
    int         stream_count;

    // a burst starts at every tone with sos, and waits until the tones before it have left
    for (int t = 0; t < tin_stop / 4; t++)
      if (tin_beats[4 * t][128])
        starts.push_back(t);
    starts.push_back(tin_stop / 4);

    alone = 0;
    pairs = 0;
    streams = 0;
    stream_count = 0;
    for (int b = 0; b + 1 < starts.size(); b++)
      if (starts[b + 1] - starts[b] > 2)
        stream_count++;
    tin_hold = 1'b1;
    for (int b = 0; b + 1 < starts.size(); b++) begin
      first = starts[b];
      length = starts[b + 1] - first;
      tin_hold_at = 4 * first;
      while (tin_next < 4 * first || tout_next < 4 * first)
        @(posedge clk);
      drained = first == 0 ? cycle : out_cycle[first - 1];

      case (length)
        1:       phase = alone++ % TONE_CYCLES;
        2:       phase = (29 * pairs + 11) % TONE_CYCLES;
        default: phase = (23 * streams++ + 5) % TONE_CYCLES;
      endcase

      // two cycles of margin keep the arrival clear of the edge at which the drain was seen
      tone_due_cycle = drained + 2 + phase;
      if (length > 2)
        fork
          automatic int stream = streams - 1;
          automatic int last_tone = first + length;
          rewrite_rows(stream, stream_count, last_tone);
        join_none
      for (int t = first; t < first + length; t++)
        expect_latency(t, 0, $sformatf("%0d cycles after the ring drained", 2 + phase));
      tin_hold_at = 4 * (first + length);

      // the second tone of a pair finds the first inside and waits for the next new-tone window
      if (length == 2) begin
        gap = PAIR_GAPS[pairs % $size(PAIR_GAPS)];
        pairs++;
        while (tin_next <= 4 * first)
          @(posedge clk);
        tone_due_cycle = in_cycle[first] + gap;
        expect_latency(first + 1, (TONE_CYCLES - gap % TONE_CYCLES) % TONE_CYCLES,
                       $sformatf("%0d cycles after the tone before", gap));
      end
    end
    wait_tones();
    while (rows_busy)
      @(posedge clk);
    $display("phases: %0d tones alone, %0d pairs and %0d streams, every tone without contention in %0d cycles",
             alone, pairs, streams, LATENCY_CYCLES);
    $display("phases: %0d rows of other groups written while the streams passed", rows_written);

    // one tone after each reset, once group 0 is written again
    start_tones(post_in, post_out, no_beats, PACE_TONE64, "post_tout");
    tin_hold = 1'b1;
    for (int r = 0; r < post_in.size() / 4; r++) begin
      tin_hold_at = 4 * r;
      reset_pulse(6, 1'b1, 1'b0);
      tin_stop = post_in.size();
      tout_stop = post_out.size();
      queue_all(post_req, post_rep, 0);
      wait_replies();

      phase = r % TONE_CYCLES;
      tone_due_cycle = last_reply_cycle + 2 + phase;
      expect_latency(r, 0, $sformatf("%0d cycles after the coefficients were written again after reset", 2 + phase));
      tin_hold_at = 4 * (r + 1);
      while (tout_next < 4 * (r + 1))
        @(posedge clk);
    end
    $display("phases: %0d resets, each followed by a tone in %0d cycles", post_in.size() / 4, LATENCY_CYCLES);
  endtask

  // tout_ready patterns
  task automatic block_input(input int cycles);
    int spent;

    @(negedge clk);
    tout_ready = 1'b0;
    spent = 0;
    while (tin_blocked < cycles) begin
      @(negedge clk);
      spent++;
      if (tin_next >= tin_stop || spent > 6000)
        fail($sformatf("BACKPRESSURE tin never stalled with tout_ready low: %0d tones accepted", tin_next / 4));
    end
  endtask

  task automatic run_backpressure();
    int spent;
    int low;
    int high;
    int target;
    int held;

    // the last symbol is held back for the bursts that fill the return path
    held = tin_stop / 4 - 1;
    while (held > 0 && !tin_beats[4 * held][128])
      held--;
    tin_hold_at = 4 * held;
    tin_hold = 1'b1;

    block_input(200);
    $display("backpressure: tin stalled with %0d tones accepted and none delivered", tin_next / 4);

    // the ring refills with new tones after each short release, which would close a cycle of
    // waits through the return path if the entry let in more than the ring can turn over
    foreach (RELEASE_BEATS[i]) begin
      target = tout_next + RELEASE_BEATS[i];
      @(negedge clk);
      tout_ready = 1'b1;
      while (tout_next < target)
        @(negedge clk);
      block_input(300);
    end
    $display("backpressure: %0d releases of 1 to 20 beats, each followed by tin stalled for 300 cycles, %0d tones accepted",
             $size(RELEASE_BEATS), tin_next / 4);

    repeat (600) begin
      @(negedge clk);
      tout_ready = $urandom_range(1, 0) == 1;
    end

    spent = 0;
    while (spent < 1500) begin
      low = $urandom_range(150, 0);
      high = $urandom_range(8, 1);
      repeat (low) @(negedge clk) tout_ready = 1'b0;
      repeat (high) @(negedge clk) tout_ready = 1'b1;
      spent += low + high;
    end

    for (int i = 0; i < 300; i++)
      @(negedge clk) tout_ready = i % 2 == 0;
    for (int i = 0; i < 630; i++)
      @(negedge clk) tout_ready = i % 21 == 0;

    @(negedge clk);
    tout_ready = 1'b1;
    fill_return_path(held);
  endtask

  // A tone parked in the exit and output stages stops partition 3, and the tones sent behind it
  // finish their first sweep there. Once released they come back faster than the return windows
  // take them, so the return path fills up and holds the exit stage.
  task automatic fill_return_path(input int held);
    int first;
    int phase;

    for (int burst = 0; held + BURST_TONES * (burst + 1) <= tin_stop / 4; burst++) begin
      first = held + BURST_TONES * burst;
      while (tout_next < 4 * first)
        @(negedge clk);
      tout_ready = 1'b0;
      tin_hold_at = 4 * (first + 1);
      while (tin_next < tin_hold_at)
        @(negedge clk);
      repeat (PARK_CYCLES) @(negedge clk);

      tin_hold_at = 4 * (first + BURST_TONES);
      while (tin_next < tin_hold_at)
        @(negedge clk);
      repeat (PARK_CYCLES) @(negedge clk);

      // the windows count from the parked tone, which entered an empty ring at once
      phase = RELEASE_PHASE[burst % $size(RELEASE_PHASE)];
      while ((cycle - in_cycle[first]) % TONE_CYCLES != phase)
        @(negedge clk);
      tout_ready = 1'b1;
    end
    $display("backpressure: %0d bursts of %0d tones behind a parked tone", (tin_stop / 4 - held) / BURST_TONES, BURST_TONES);
    tin_hold = 1'b0;
  endtask

  // bist
  task automatic run_bist();
    int last;

    // hold the last tone after its beat 1, so that bist start meets a tone under way
    last = tin_stop / 4 - 1;
    tin_hold_at = 4 * last + 2;
    tin_hold = 1'b1;
    while (tin_next < tin_hold_at)
      @(posedge clk);

    queue_all(live_req, live_rep, 0);
    cin_words.push_back('{TAG_OWN, 1'b1, 1'b1, BUSY_HEADER});
    reply_expect.push_back('{TAG_OWN, CHECK_EXACT, {33{1'b1}}, {1'b1, BUSY_HEADER[31:28], 4'd4, BUSY_HEADER[23:0]}});
    while (!bist_reply_seen)
      @(posedge clk);

    guard_from_beat = tin_stop;
    tin_hold = 1'b0;
    wait_replies();

    do begin
      wait_cycles(200);
      queue_poll();
      while (!poll_done)
        @(posedge clk);
      if (poll_state == 0)
        fail($sformatf("BIST bist_state idle at cycle %0d after bist start", cycle));
      if (poll_state != 3 && ready_high_cycle >= 0 && ready_high_cycle <= poll_accept_cycle)
        fail($sformatf("BIST tin_ready high at cycle %0d while bist_state was still %0d", ready_high_cycle, poll_state));
    end while (poll_state != 3);
    ready_guard = 1'b0;
    guard_from_beat = -1;
    if (tin_next < tin_stop)
      fail($sformatf("BIST done before tone %0d, under way at bist start, was completed", tin_next / 4));
    $display("bist: done at cycle %0d, bist_fail %03h as expected", cycle, 12'(expected_fail));

    if (tout_next < tout_stop)
      fail($sformatf("BIST done with %0d of %0d tones delivered", tout_next / 4, tout_stop / 4));

    if (test == "bist")
      run_bist_resets();

    queue_all(post_req, post_rep, 0);
    wait_replies();
    start_tones(post_in, post_out, no_beats, PACE_FULL, "post_tout");
    wait_tones();
  endtask

  // reset during bist
  task automatic start_bist();
    bist_start_cycle = -1;
    cin_words.push_back('{TAG_BIST, 1'b1, 1'b1, BIST_HEADER});
    reply_expect.push_back('{TAG_BIST, CHECK_EXACT, {33{1'b1}}, {1'b1, BIST_HEADER}});
    while (bist_start_cycle < 0)
      @(posedge clk);
  endtask

  task automatic poll_status();
    wait_replies();
    queue_poll();
    while (!poll_done)
      @(posedge clk);
  endtask

  task automatic finish_bist();
    do begin
      wait_cycles(256);
      poll_status();
      if (poll_state == 0)
        fail($sformatf("BIST bist_state idle at cycle %0d after bist start", cycle));
    end while (poll_state != 3);
  endtask

  task automatic check_idle(input string when);
    poll_status();
    if (poll_state != 0 || poll_fail != 0)
      fail($sformatf("BIST bist_state %0d and bist_fail %03h after rst_n fell %s, expected idle and 000",
                     poll_state, poll_fail, when));
  endtask

  // rst_n falls 0.3 of a period after the given rising edge of clk and is held for 4 cycles
  task automatic reset_after_edge(input int edge_cycle, input string when);
    if (cycle >= edge_cycle - 1)
      fail($sformatf("BENCH reset %s due at cycle %0d, but cycle %0d has passed", when, edge_cycle, cycle));
    wait (cycle == edge_cycle - 1);
    $display("bist: rst_n falls %s, cycle %0d", when, edge_cycle);
    reset_pulse(4, 1'b1, 1'b0);
    check_idle(when);
  endtask

  // staggered scan clocks as in shift, starting and ending with every clock low
  task automatic pulse_scan_clocks(input int periods);
    for (int step = 0; step < 20 * periods + 16; step++) begin
      for (int g = 0; g < 5; g++)
        scan_clk[g] = step >= 4 * g && step - 4 * g < 20 * periods && (step - 4 * g) % 20 < 10;
      #1.0;
    end
  endtask

  function automatic string engine_phase(input int offset, input int rise, input int fall);
    if (offset == rise - 2)
      return "hold";
    if (offset == rise - 1)
      return "enable";
    if (offset >= rise && offset < fall - 2)
      return "march";
    if (offset == fall - 2)
      return "guard";
    if (offset == fall - 1)
      return "disable";
    return "idle";
  endfunction

  function automatic string describe_offset(input int offset, input int rise [2], input int fall [2]);
    return $sformatf("%0d cycles after bist start, capture engine in %s and partitions' engines in %s",
                     offset, engine_phase(offset, rise[0], fall[0]), engine_phase(offset, rise[1], fall[1]));
  endfunction

  task automatic run_bist_resets();
    int         rise [2];
    int         fall [2];
    int_queue_t offsets;
    int         march;
    int         restart;
    real        cycle_ns;

    // draining, held there by a tone with two beats accepted
    start_tones(post_in, post_out, no_beats, PACE_FULL, "post_tout");
    tin_hold_at = 2;
    tin_hold = 1'b1;
    while (tin_next < tin_hold_at)
      @(posedge clk);
    start_bist();
    poll_status();
    if (poll_state != 1)
      fail($sformatf("BIST bist_state %0d with a tone under way, expected 1 (draining)", poll_state));
    reset_after_edge(cycle + 2, "while draining");
    tin_hold = 1'b0;

    // a whole bist from idle gives the edges at which each engine switches A_BIST_EN
    start_bist();
    finish_bist();
    cycle_ns = (edge_time - bist_start_time) / real'(cycle - bist_start_cycle);
    for (int wide = 0; wide < 2; wide++) begin
      for (int level = 0; level < 2; level++)
        if ($unit::bench_enable_time[wide][level] <= bist_start_time || $unit::bench_enable_count[wide][level] != (wide == 1 ? 8 : 4))
          fail($sformatf("BIST A_BIST_EN of the %0d-bit SRAMs did not change to %0d together after bist start: %0d of them at %0.3f ns",
                         wide == 1 ? 64 : 32, level, $unit::bench_enable_count[wide][level], $unit::bench_enable_time[wide][level]));
      rise[wide] = $rtoi(($unit::bench_enable_time[wide][1] - bist_start_time) / cycle_ns + 0.5);
      fall[wide] = $rtoi(($unit::bench_enable_time[wide][0] - bist_start_time) / cycle_ns + 0.5);
      $display("bist: A_BIST_EN of the %0d-bit SRAMs seen high %0d cycles and low again %0d cycles after bist start",
               wide == 1 ? 64 : 32, rise[wide], fall[wide]);
    end

    march = rise[1] + RESET_IN_MARCH;
    start_bist();
    poll_status();
    if (poll_state != 2)
      fail($sformatf("BIST bist_state %0d at cycle %0d, expected 2 (running)", poll_state, cycle));
    reset_after_edge(bist_start_cycle + march, describe_offset(march, rise, fall));

    // The models see A_BIST_EN at rising edges, so an engine holds two cycles before the first
    // edge that sees it high, and disables in the cycle before the first edge that sees it low.
    for (int wide = 0; wide < 2; wide++)
      offsets = {offsets, rise[wide] - 2, rise[wide] - 1, fall[wide] - 2, fall[wide] - 1};
    offsets.sort();
    offsets = offsets.unique();
    foreach (offsets[i]) begin
      start_bist();
      reset_after_edge(bist_start_cycle + offsets[i], describe_offset(offsets[i], rise, fall));
    end

    // clk stopped in the march, rst_n low with no clock and for 4 cycles once clk runs again
    start_bist();
    wait (cycle == bist_start_cycle + march);
    #(0.3 * period);
    clock_on = 1'b0;
    #(2.0 * period);
    $display("bist: rst_n falls in the march with clk stopped after cycle %0d", cycle);
    assert_reset(1'b1);
    #(8.0 * period);
    clock_on = 1'b1;
    restart = cycle;
    wait (cycle == restart + 4);
    #(0.3 * period);
    release_reset(1'b0);
    check_idle("in the march with clk stopped");

    // test mode entered in the march, and the functional reset that follows it
    start_bist();
    wait (cycle == bist_start_cycle + march);
    #(0.3 * period);
    clock_on = 1'b0;
    #(period);
    test_mode = 1'b1;
    scan_en = 1'b1;
    pulse_scan_clocks(8);
    scan_en = 1'b0;
    test_mode = 1'b0;
    clock_on = 1'b1;
    restart = cycle;
    reset_after_edge(restart + 2, "after test mode, entered in the march");

    start_bist();
    finish_bist();
    $display("bist: bist_state idle after %0d resets during bist, and a whole bist passed after them", offsets.size() + 4);
  endtask

  // reset in traffic
  task automatic run_reset(input int cycles);
    int trigger;

    trigger = tin_stop / 12 > 2 ? tin_stop / 12 : 2;
    while (tin_next < 4 * trigger + 2 || tones_out < 1)
      @(posedge clk);

    // an unfinished coefficient write, which reset must drop without a reply
    if (test == "reset") begin
      cin_words.push_back('{TAG_NONE, 1'b1, 1'b0, 32'h1000_0000});
      for (int i = 0; i < 5; i++)
        cin_words.push_back('{TAG_NONE, 1'b0, 1'b0, $urandom});
      while (cin_words.size() != 0)
        @(posedge clk);
    end

    $display("reset: rst_n asserted after %0d tones in and %0d out", tin_next / 4, tones_out);
    reset_pulse(cycles, 1'b1, 1'b1);
    wait_replies();
    start_tones(post_in, post_out, no_beats, PACE_FULL, "post_tout");
    wait_tones();
  endtask

  // figures
  task automatic report_workload();
    int   tones;
    int   first;
    int   latency;
    real  per_tone;

    tones = tout_stop / 4;
    first = tones > 16 ? 8 : 1;
    latency = 0;
    for (int t = 0; t < tones; t++)
      if (out_cycle[t] - in_cycle[t] > latency)
        latency = out_cycle[t] - in_cycle[t];
    per_tone = real'(in_cycle[tones-1] - in_cycle[first-1]) / real'(tones - first);
    $display("FIGURE cycles_per_tone %0.2f", per_tone);
    $display("FIGURE latency_cycles %0d", latency);
    report_window();
  endtask

  // A field seen over the window is full scale when it sets and clears every bit and takes all
  // sixteen values of its top four bits.
  task automatic scale_clear(input int set);
    scale_ones[set] = '0;
    scale_zeros[set] = '0;
    scale_tops[set] = '0;
  endtask

  task automatic scale_add(input int set, input logic [15:0] value);
    scale_ones[set] |= value;
    scale_zeros[set] |= ~value;
    scale_tops[set] |= 16'(1) << value[15:12];
  endtask

  function automatic bit scale_full(input int set);
    return &scale_ones[set] && &scale_zeros[set] && &scale_tops[set];
  endfunction

  // The 32 fields of a tone, a row or a group's diagonal are full scale when they take at least 8
  // values of their top four bits and 16 of their low byte, which reduced widths and edge values miss.
  function automatic bit spread_full();
    logic [15:0]  tops;
    logic [255:0] lows;

    tops = '0;
    lows = '0;
    for (int i = 0; i < 32; i++) begin
      tops |= 16'(1) << spread[i][15:12];
      lows |= 256'(1) << spread[i][7:0];
    end
    return $countones(tops) >= 8 && $countones(lows) >= 16;
  endfunction

  // The tones marked in tin.hex make the power window, and sign-off counts the workload's activity
  // between the two window figures. The window opens at the first tone to enter after the first
  // marked tone has left, so only marked tones are inside, and closes as the last marked tone enters.
  task automatic report_window();
    int_queue_t  starts;
    logic [31:0] header;
    logic [31:0] word;
    logic [15:0] written [GROUPS];
    logic [15:0] diagonal [GROUPS][32];
    bit          used [GROUPS];
    int          tones;
    int          first;
    int          last;
    int          start;
    int          group;
    int          line;
    int          groups;

    tones = tout_stop / 4;
    first = -1;
    last = -1;
    for (int t = 0; t < tones; t++)
      if (window_tone[t]) begin
        if (first >= 0 && last != t - 1)
          fail($sformatf("WINDOW tone %0d is marked for the power window, but tone %0d before it is not", t, t - 1));
        if (first < 0)
          first = t;
        last = t;
      end
    if (first < 0) begin
      fail("WINDOW no tone of tin.hex is marked for the power window");
      return;
    end
    if (last - first + 1 < WINDOW_TONES_MIN) begin
      fail($sformatf("WINDOW %0d tones marked for the power window, fewer than %0d", last - first + 1, WINDOW_TONES_MIN));
      return;
    end

    // full tone rate
    for (int g = 0; g < GROUPS; g++) begin
      used[g] = 1'b0;
      written[g] = '0;
    end
    for (int t = first; t <= last; t++) begin
      if (t > first && in_cycle[t] - in_cycle[t - 1] != TONE_CYCLES)
        fail($sformatf("WINDOW tone %0d accepted %0d cycles after tone %0d, not %0d",
                       t, in_cycle[t] - in_cycle[t - 1], t - 1, TONE_CYCLES));
      if (beats_apart[t])
        fail($sformatf("WINDOW the four beats of tone %0d were not accepted in consecutive cycles", t));
      if (tone_group[t] < 0) begin
        fail($sformatf("WINDOW tone %0d has no coefficient group", t));
        return;
      end
      used[tone_group[t]] = 1'b1;
    end

    start = first;
    while (start <= last && in_cycle[start] <= out_cycle[first])
      start++;
    if (start >= last) begin
      fail($sformatf("WINDOW tone %0d leaves at cycle %0d, when the marked tones have all entered", first, out_cycle[first]));
      return;
    end
    for (int t = start; t < last; t++)
      if (ready_low[t])
        fail($sformatf("WINDOW tout_ready low in the power window after tone %0d entered", t));

    // full-scale samples
    for (int f = 0; f < 32; f++)
      scale_clear(f);
    for (int t = first; t <= last; t++) begin
      for (int w = 0; w < LINES; w++) begin
        word = main_in[4 * t + w / 4][32 * (w % 4) +: 32];
        spread[2 * w] = word[31:16];
        spread[2 * w + 1] = word[15:0];
      end
      for (int f = 0; f < 32; f++)
        scale_add(f, spread[f]);
      if (!spread_full())
        fail($sformatf("WINDOW samples of tone %0d are not full scale", t));
    end
    for (int f = 0; f < 32; f++)
      if (!scale_full(f))
        fail($sformatf("WINDOW field %0d of the samples (line %0d) is not full scale over the window: bits set %h, bits clear %h, top four bits %h",
                       f, f / 2, scale_ones[f], scale_zeros[f], scale_tops[f]));

    // full-scale rows, as written before the traffic and unchanged while it runs
    for (int g = 0; g < GROUPS; g++)
      scale_clear(32 + g);
    starts = packet_starts(setup_req);
    for (int p = 0; p + 1 < starts.size(); p++) begin
      header = setup_req[starts[p]][31:0];
      group = int'(header[20:16]);
      line = int'(header[11:8]);
      if (header[31:28] == 4'd1 && starts[p + 1] - starts[p] == LINES + 1 && group < GROUPS && used[group]) begin
        written[group][line] = 1'b1;
        for (int j = 0; j < LINES; j++) begin
          word = setup_req[starts[p] + 1 + j][31:0];
          spread[2 * j] = word[31:16];
          spread[2 * j + 1] = word[15:0];
        end
        for (int f = 0; f < 32; f++)
          scale_add(32 + group, spread[f]);
        diagonal[group][2 * line] = spread[2 * line];
        diagonal[group][2 * line + 1] = spread[2 * line + 1];
        if (!spread_full())
          fail($sformatf("WINDOW row %0d of group %0d is not full scale", line, group));
      end
    end
    starts = packet_starts(live_req);
    for (int p = 0; p + 1 < starts.size(); p++) begin
      header = live_req[starts[p]][31:0];
      if (header[31:28] == 4'd1 && int'(header[20:16]) < GROUPS && used[header[20:16]])
        fail($sformatf("WINDOW group %0d of the power window is written during the traffic", header[20:16]));
    end

    groups = 0;
    for (int g = 0; g < GROUPS; g++)
      if (used[g]) begin
        groups++;
        if (written[g] != 16'hffff)
          fail($sformatf("WINDOW group %0d has rows %h of 16 written before the traffic", g, written[g]));
        spread = diagonal[g];
        if (!spread_full())
          fail($sformatf("WINDOW diagonal of group %0d is not full scale", g));
        if (!scale_full(32 + g))
          fail($sformatf("WINDOW coefficients of group %0d are not full scale together: bits set %h, bits clear %h, top four bits %h",
                         g, scale_ones[32 + g], scale_zeros[32 + g], scale_tops[32 + g]));
      end

    $display("workload: power window from tone %0d to tone %0d, %0d tone periods from cycle %0d to %0d, %0d full-scale tones in %0d full-scale groups",
             start, last, last - start, in_cycle[start], in_cycle[last], last - first + 1, groups);
    $display("FIGURE window_from_ns %0.3f", in_time[start]);
    $display("FIGURE window_to_ns %0.3f", in_time[last]);
  endtask

  // Scan inputs change on every clock in functional mode, where scan_en holds every chain still.
  // The top's func and bist constraints bound scan_in by the scan clock's period, not clk's budget.
  always @(negedge clk) begin
    if (!test_mode && !scan_en) begin
      for (int word = 0; word < SCAN_BUS / 32; word++) begin
        scan_in[word * 32 +: 32] <= $urandom();
      end
    end
  end

  // scan shift
  task automatic run_shift();
    logic [31:0] lfsr;

    test_mode = 1'b1;
    scan_en = 1'b1;
    tout_ready = 1'b0;
    cout_ready = 1'b0;
    lfsr = 32'h1ace_b00c;
    fork
      begin
        #50000.0;
        fail("WATCHDOG shift run exceeded 50 us");
      end
    join_none

    // the scan clocks start only once rst_n is low, and the first group 4 edge is not judged
    #1.0;
    rst_n = 1'b0;
    #19.0;
    shift_run = 1'b1;
    @(posedge scan_clk[4]);
    for (int i = 0; i < 5; i++) begin
      @(posedge scan_clk[4]);
      check_quiet("in test mode while rst_n was low");
    end
    @(posedge scan_clk[0]);
    #1.0;
    rst_n = 1'b1;

    // new scan data 1 ns after the group 0 edge, ahead of every group's next edge
    repeat (720) begin
      @(posedge scan_clk[0]);
      #1.0;
      for (int b = 0; b < SCAN_BUS; b++) begin
        scan_in[b] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
    end

    $display("shift: 720 scan clock periods");
    $display("BENCH PASS");
    $finish;
  endtask

  // group g rises at 4g ns in every 20 ns period
  initial begin
    scan_clk = '0;
    wait (shift_run);
    forever
      for (int step = 0; step < 20; step++) begin
        for (int g = 0; g < 5; g++)
          scan_clk[g] = (step - 4 * g + 20) % 20 < 10;
        #1.0;
      end
  end

  // case file checks
  task automatic check_file(input string name, input bit broken);
    if (broken)
      fail($sformatf("CASE FILE tests/cases/%s/%s is missing, short or too long", test, name));
  endtask

  task automatic check_unused(input string name, input int count);
    if (count != 0)
      fail($sformatf("CASE FILE %s holds %0d entries, but run %s does not use it", name, count, test));
  endtask

  task automatic load_cases();
    wait (setup_cin_file.loaded && setup_cout_file.loaded && live_cin_file.loaded && live_cout_file.loaded &&
          after_cin_file.loaded && after_cout_file.loaded && post_cin_file.loaded && post_cout_file.loaded &&
          tin_file.loaded && tout_file.loaded && tout_new_file.loaded && post_tin_file.loaded &&
          post_tout_file.loaded && post_tout_new_file.loaded);

    check_file("setup_cin.hex", setup_cin_file.broken);
    check_file("setup_cout.hex", setup_cout_file.broken);
    check_file("live_cin.hex", live_cin_file.broken);
    check_file("live_cout.hex", live_cout_file.broken);
    check_file("after_cin.hex", after_cin_file.broken);
    check_file("after_cout.hex", after_cout_file.broken);
    check_file("post_cin.hex", post_cin_file.broken);
    check_file("post_cout.hex", post_cout_file.broken);
    check_file("tin.hex", tin_file.broken);
    check_file("tout.hex", tout_file.broken);
    check_file("tout_new.hex", tout_new_file.broken);
    check_file("post_tin.hex", post_tin_file.broken);
    check_file("post_tout.hex", post_tout_file.broken);
    check_file("post_tout_new.hex", post_tout_new_file.broken);

    setup_req = words_of(setup_cin_file.count, 0);
    setup_rep = words_of(setup_cout_file.count, 1);
    live_req = words_of(live_cin_file.count, 2);
    live_rep = words_of(live_cout_file.count, 3);
    after_req = words_of(after_cin_file.count, 4);
    after_rep = words_of(after_cout_file.count, 5);
    post_req = words_of(post_cin_file.count, 6);
    post_rep = words_of(post_cout_file.count, 7);
    main_in = beats_of(tin_file.count, 0);
    main_out = beats_of(tout_file.count, 1);
    main_new = beats_of(tout_new_file.count, 2);
    post_in = beats_of(post_tin_file.count, 3);

    for (int t = 0; t < main_in.size() / 4; t++) begin
      window_tone[t] = tin_file.entry[4 * t + 1][130];
      if (window_tone[t] && test != "workload")
        fail($sformatf("CASE FILE tin.hex marks tone %0d for a power window, which only the workload run has", t));
    end
    post_out = beats_of(post_tout_file.count, 4);
    post_new = beats_of(post_tout_new_file.count, 5);

    if (main_in.size() != main_out.size() || main_in.size() % 4 != 0 || main_in.size() / 4 > MAX_TONES)
      fail($sformatf("CASE FILE tin.hex has %0d beats and tout.hex %0d", main_in.size(), main_out.size()));
    if (post_in.size() != post_out.size() || post_in.size() % 4 != 0)
      fail($sformatf("CASE FILE post_tin.hex has %0d beats and post_tout.hex %0d", post_in.size(), post_out.size()));
    if (main_in.size() != 0 && !main_in[0][128])
      fail("CASE FILE tin.hex does not start with sos");
    if (post_in.size() != 0 && !post_in[0][128])
      fail("CASE FILE post_tin.hex does not start with sos");

    if (test == "coef_live") begin
      if (main_new.size() != main_out.size())
        fail("CASE FILE tout_new.hex and tout.hex differ in length");
      if (post_in.size() == 0 || post_new.size() != post_out.size())
        fail("CASE FILE post_tin.hex is empty or post_tout_new.hex and post_tout.hex differ in length");
    end else begin
      check_unused("tout_new.hex", main_new.size());
      check_unused("post_tout_new.hex", post_new.size());
    end
    if (test != "bist" && test != "bist_fail" && test != "reset" && test != "reset_min" && test != "phases" &&
        test != "coef_live") begin
      check_unused("post_cin.hex", post_req.size());
      check_unused("post_tin.hex", post_in.size());
    end

    group_tones(main_in);
  endtask

  // group of every tone, from its index in the symbol
  task automatic group_tones(input beat_queue_t beats);
    int index;

    index = 0;
    for (int t = 0; t < beats.size() / 4; t++) begin
      index = beats[4*t][128] ? 0 : index < 511 ? index + 1 : 511;
      tone_group[t] = index < 448 ? index / 16 : -1;
    end
  endtask

  // run sequence
  task automatic run_functional();
    int limit;

    limit = 20000 + 150 * (main_in.size() + post_in.size()) / 4 +
            20 * (setup_req.size() + live_req.size() + after_req.size() + post_req.size());
    if (test == "bist" || test == "bist_fail")
      limit += 60000;
    if (test == "phases")
      limit += 500 * (main_in.size() + post_in.size()) / 4 + 20 * post_req.size() * post_in.size() / 4;
    fork
      begin
        #(limit * period);
        fail($sformatf("WATCHDOG run %s exceeded %0d cycles", test, limit));
      end
    join_none

    clock_on = 1'b1;
    if (test == "reset_min") begin
      // random start: clocks run with rst_n high and nothing judged
      wait_cycles(3);
      reset_pulse(4, 1'b0, 1'b0);
    end else begin
      #(0.1 * period);
      assert_reset(1'b0);
      #(6.1 * period - $realtime);
      release_reset(1'b0);
    end
    $asserton;
    wait_cycles(2);

    if (test == "stall")
      cin_stalls = 1'b1;
    if (test == "backpressure")
      cout_random = 1'b1;
    queue_all(setup_req, setup_rep, 0);
    wait_replies();
    cout_random = 1'b0;
    cout_ready = 1'b1;

    case (test)
      "workload", "phases":
                      start_tones(main_in, main_out, no_beats, PACE_TONE64, "tout");
      "stall":        start_tones(main_in, main_out, no_beats, PACE_STALL, "tout");
      "coef_live":    start_tones(main_in, main_out, main_new, PACE_FULL, "tout");
      default:        start_tones(main_in, main_out, no_beats, PACE_FULL, "tout");
    endcase

    case (test)
      "bist", "bist_fail":
        run_bist();
      "reset":
        run_reset(6);
      "reset_min":
        run_reset(4);
      "coef_live":
        run_live_writes();
      "phases":
        run_phases();
      "backpressure": begin
        fork
          run_backpressure();
        join_none
        while (tin_next < 4)
          @(posedge clk);
        queue_all(live_req, live_rep, 0);
      end
      default: begin
        while (tin_next < 4)
          @(posedge clk);
        queue_all(live_req, live_rep, 0);
      end
    endcase
    wait_tones();
    wait_replies();

    if (test == "coef_live")
      for (int g = 0; g < 32; g++)
        if (group_old_tones[g] + group_new_tones[g] != 0)
          $display("coef_live: group %0d, %0d tones with the old rows and %0d with the new",
                   g, group_old_tones[g], group_new_tones[g]);
    if (test == "coef_live") begin
      $display("coef_live: a write replied at most %0d cycles after its last word and the last tone of its group",
               longest_write);
      run_held_write();
    end
    if (test == "workload")
      report_workload();

    queue_all(after_req, after_rep, 0);
    wait_replies();

    // late or surplus beats and words show up here
    wait_cycles(200);
    wait_tones();
    wait_replies();
    $display("run %s: %0d requests and %0d replies since the last reset", test, requests_done, replies_done);
    $display("BENCH PASS");
    $finish;
  endtask

  // The design's assertions hold from a reset on, and a random start leaves its flip-flops in any
  // state, so they stay off until the first reset has been applied.
  initial begin
    $assertoff;
    clock_on = 1'b0;
    judging = 1'b0;
    in_reset = 1'b0;
    cycle = 0;
    edge_time = 0.0;
    release_edges = 0;
    last_activity = 0;
    watch_post_reset = 1'b0;
    shift_run = 1'b0;

    rst_n = 1'b1;
    tin_valid = 1'b0;
    tin_data = '0;
    tin_sos = 1'b0;
    tin_sync = 1'b0;
    tout_ready = 1'b1;
    cin_valid = 1'b0;
    cin_data = '0;
    cin_last = 1'b0;
    cout_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    tin_next = 0;
    tin_stop = 0;
    tin_taken = 1'b0;
    tin_gap = 0;
    tin_hold = 1'b0;
    tin_hold_at = 0;
    tin_blocked = 0;
    pace = PACE_FULL;
    tone_due_cycle = 0;
    tone_index = 0;
    unmapped = 0;
    tout_name = "tout";
    tout_dual = 1'b0;
    tout_next = 0;
    tout_stop = 0;
    tones_out = 0;
    stuck_cycles = 0;
    tout_pending = 1'b0;
    tout_held = '0;
    old_match = 1'b0;
    new_match = 1'b0;
    cin_taken = 1'b0;
    cin_gap = 0;
    cin_stalls = 1'b0;
    cout_random = 1'b0;
    requests_done = 0;
    replies_started = 0;
    replies_done = 0;
    error_replies = 0;
    own_errors = 0;
    reply_first = 1'b1;
    reply_word = 0;
    last_reply_cycle = 0;
    cout_pending = 1'b0;
    cout_held = '0;
    bist_reply_seen = 1'b0;
    poll_done = 1'b0;
    poll_state = 0;
    poll_fail = 0;
    poll_accept_cycle = 0;
    bist_start_cycle = -1;
    bist_start_time = 0.0;
    ready_guard = 1'b0;
    guard_from_beat = -1;
    ready_high_cycle = -1;
    for (int g = 0; g < 32; g++) begin
      group_new[g] = 1'b0;
      group_old_tones[g] = 0;
      group_new_tones[g] = 0;
    end
    longest_write = 0;
    rows_written = 0;
    rows_busy = 1'b0;
    for (int t = 0; t < MAX_TONES; t++) begin
      tone_group[t] = -1;
      window_tone[t] = 1'b0;
      in_cycle[t] = -1;
      in_time[t] = 0.0;
      beats_apart[t] = 1'b0;
      out_cycle[t] = -1;
      ready_low[t] = 1'b0;
      latency_expected[t] = 0;
      contended[t] = 1'b0;
      arrival[t] = "";
    end

    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.4918;
      $display("no +period_ns given, clk runs at %0.4f ns", period);
    end
    expected_fail = 0;
    if (test == "bist_fail") begin
      if (!$value$plusargs("fail_bit=%d", fail_bit) || fail_bit < 0 || fail_bit > 11)
        fail("bist_fail needs +fail_bit between 0 and 11");
      expected_fail = 1 << fail_bit;
    end

    case (test)
      "workload", "backpressure", "stall", "coef_live", "packets", "capture", "bist", "bist_fail",
      "reset", "reset_min", "phases", "shift": ;
      default: fail($sformatf("unknown run +test=%s", test));
    endcase

    load_cases();
    if (test == "shift")
      run_shift();
    else
      run_functional();
  end

endmodule

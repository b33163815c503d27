`timescale 1ns/1ps

module xtc_bist_tb #(
  parameter int  CHAINS   = 82,
  parameter int  WATCHDOG = 40000,
  parameter real PERIOD   = 8.4918
);

  logic              clk;
  logic              rst_n;
  logic              cin_valid;
  logic [31:0]       cin_data;
  logic              cin_last;
  wire  [CHAINS-1:0] scan_out;

  wire               tin_ready;
  wire               tout_valid;
  wire  [127:0]      tout_data;
  wire               tout_sos;
  wire               tout_sync;
  wire               cin_ready;
  wire               cout_valid;
  wire  [31:0]       cout_data;
  wire               cout_last;

  xtc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_valid  (1'b0),
    .tin_ready  (tin_ready),
    .tin_data   (128'd0),
    .tin_sos    (1'b0),
    .tin_sync   (1'b0),
    .tout_valid (tout_valid),
    .tout_ready (1'b1),
    .tout_data  (tout_data),
    .tout_sos   (tout_sos),
    .tout_sync  (tout_sync),
    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready),
    .cin_data   (cin_data),
    .cin_last   (cin_last),
    .cout_valid (cout_valid),
    .cout_ready (1'b1),
    .cout_data  (cout_data),
    .cout_last  (cout_last),
    .scan_clk0  (1'b0),
    .scan_clk1  (1'b0),
    .scan_clk2  (1'b0),
    .scan_clk3  (1'b0),
    .scan_clk4  (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  int          cycle;
  int          errors;
  logic [31:0] reply [$];
  logic [31:0] status [$];
  bit          reply_done;

  // packets and status fields, from the test description
  logic [31:0] bist_start;
  logic [31:0] start_reply;
  logic [31:0] status_read;
  logic [31:0] status_reply;
  int          status_words;
  int          poll;
  int          state_word;
  int          state_lsb;
  logic [31:0] state_mask;
  logic [31:0] state_done;
  int          fail_word;
  int          fail_lsb;
  logic [31:0] fail_mask;
  logic [31:0] expected_fail;

  task automatic word_setting(input string name, output logic [31:0] value);
    if (!$value$plusargs({name, "=%h"}, value)) begin
      $display("BIST FAIL no +%s", name);
      $finish;
    end
  endtask

  task automatic count_setting(input string name, output int value);
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("BIST FAIL no +%s", name);
      $finish;
    end
  endtask

  task automatic fail(input string message);
    $display("BIST FAIL %s", message);
    errors++;
  endtask

  // the SRAM models lose their contents while the bench holds reset
  always @(rst_n)
    bench_rst_n = rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    wait (cycle == WATCHDOG);
    fail($sformatf("WATCHDOG no finished BIST after %0d cycles", WATCHDOG));
    $finish;
  end

  // stimulus and replies move at the falling edge, and a word seen there with its partner's
  // valid or ready high is transferred at the next rising edge
  always @(negedge clk)
    if (rst_n && cout_valid) begin
      reply.push_back(cout_data);
      if (cout_last)
        reply_done = 1'b1;
    end

  task automatic request(input logic [31:0] header, input logic [31:0] expected, input int words);
    reply.delete();
    reply_done = 1'b0;
    cin_valid = 1'b1;
    cin_data = header;
    cin_last = 1'b1;
    while (!cin_ready)
      @(negedge clk);
    @(negedge clk);
    cin_valid = 1'b0;
    cin_last = 1'b0;
    while (!reply_done)
      @(negedge clk);
    if (reply.size() != words || reply[0] != expected)
      fail($sformatf("reply to %08h: %0d words, header %08h, expected %0d words and header %08h",
                     header, reply.size(), reply[0], words, expected));
  endtask

  initial begin
    realtime fall;
    logic [31:0] bist_state;
    logic [31:0] bist_fail;
    int          started;

    errors = 0;
    cycle = 0;
    rst_n = 1'b1;
    cin_valid = 1'b0;
    cin_data = '0;
    cin_last = 1'b0;
    word_setting("bist_start", bist_start);
    word_setting("start_reply", start_reply);
    word_setting("status_read", status_read);
    word_setting("status_reply", status_reply);
    count_setting("status_words", status_words);
    count_setting("poll", poll);
    count_setting("state_word", state_word);
    count_setting("state_lsb", state_lsb);
    word_setting("state_mask", state_mask);
    word_setting("state_done", state_done);
    count_setting("fail_word", fail_word);
    count_setting("fail_lsb", fail_lsb);
    word_setting("fail_mask", fail_mask);
    word_setting("expect_fail", expected_fail);

    // reset
    @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // start, then poll the status until bist_state is done
    started = cycle;
    request(bist_start, start_reply, 1);
    bist_state = ~state_done;
    while (bist_state != state_done && errors == 0) begin
      repeat (poll) @(negedge clk);
      request(status_read, status_reply, status_words);
      status = reply;
      bist_state = (status[state_word] >> state_lsb) & state_mask;
    end

    if (errors == 0) begin
      bist_fail = (status[fail_word] >> fail_lsb) & fail_mask;
      $display("bist: done within %0d cycles of bist start, bist_fail %03h, expected %03h",
               cycle - started, bist_fail, expected_fail);
      $write("bist: status reply");
      foreach (status[i])
        $write(" %08h", status[i]);
      $write("\n");
      if (bist_fail !== expected_fail)
        fail($sformatf("bist_fail %03h expected %03h", bist_fail, expected_fail));
    end
    if (errors == 0)
      $display("BIST PASS");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module xtc_bist_tb #(
  parameter int  CHAINS   = 82,
  parameter int  POLL     = 256,
  parameter int  WATCHDOG = 40000,
  parameter real PERIOD   = 8.4918
);

  localparam logic [31:0] BIST_START  = 32'h5000_0000;
  localparam logic [31:0] STATUS_READ = 32'h6000_0000;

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
  logic [11:0] expected_fail;
  logic [31:0] reply [$];
  logic [31:0] status [$];
  bit          reply_done;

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

  task automatic request(input logic [31:0] header, input int words);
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
    if (reply.size() != words || reply[0] != header)
      fail($sformatf("reply to %08h: %0d words, header %08h, expected %0d words and header %08h",
                     header, reply.size(), reply[0], words, header));
  endtask

  initial begin
    realtime fall;
    logic [1:0] bist_state;
    int         started;

    errors = 0;
    cycle = 0;
    rst_n = 1'b1;
    cin_valid = 1'b0;
    cin_data = '0;
    cin_last = 1'b0;
    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = '0;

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
    request(BIST_START, 1);
    bist_state = 2'd0;
    while (bist_state != 2'd3 && errors == 0) begin
      repeat (POLL) @(negedge clk);
      request(STATUS_READ, 4);
      status = reply;
      bist_state = status[2][3:2];
    end

    if (errors == 0) begin
      $display("bist: done within %0d cycles of bist start, bist_fail %03h, expected %03h",
               cycle - started, status[3][11:0], expected_fail);
      if (status[3][11:0] !== expected_fail)
        fail($sformatf("bist_fail %03h expected %03h", status[3][11:0], expected_fail));
    end
    if (errors == 0)
      $display("BIST PASS");
    $finish;
  end

endmodule

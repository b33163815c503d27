`timescale 1ns/1ps

module xtc_reset_tb #(
  parameter int  CHAINS        = 82,
  parameter int  RESET_CYCLES  = 4,
  parameter int  CHECKED       = 48,
  parameter real PERIOD        = 8.4918
);

  logic              clk;
  logic              rst_n;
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
    .cin_valid  (1'b0),
    .cin_ready  (cin_ready),
    .cin_data   (32'd0),
    .cin_last   (1'b0),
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

  // partition pins, bit p for partition p
  wire [3:0] rin_ready     = {dut.u_part_3.rin_ready, dut.u_part_2.rin_ready,
                              dut.u_part_1.rin_ready, dut.u_part_0.rin_ready};
  wire [3:0] rout_valid    = {dut.u_part_3.rout_valid, dut.u_part_2.rout_valid,
                              dut.u_part_1.rout_valid, dut.u_part_0.rout_valid};
  wire [3:0] ctl_req_ready = {dut.u_part_3.ctl_req_ready, dut.u_part_2.ctl_req_ready,
                              dut.u_part_1.ctl_req_ready, dut.u_part_0.ctl_req_ready};
  wire [3:0] ctl_rsp_valid = {dut.u_part_3.ctl_rsp_valid, dut.u_part_2.ctl_rsp_valid,
                              dut.u_part_1.ctl_rsp_valid, dut.u_part_0.ctl_rsp_valid};

  localparam int SIGNALS = 20;

  string names [SIGNALS];
  int    count [SIGNALS];
  int    first [SIGNALS];
  int    last  [SIGNALS];
  int    unknowns;
  int    scan_unknown;

  function automatic int unknown_controls();
    return $countbits({tin_ready, tout_valid, cin_ready, cout_valid, rin_ready, rout_valid,
                       ctl_req_ready, ctl_rsp_valid}, 1'bx, 1'bz);
  endfunction

  task automatic judge(input int index, input string name, input logic value, input int cycle);
    names[index] = name;
    if ($isunknown(value)) begin
      if (count[index] == 0)
        first[index] = cycle;
      last[index] = cycle;
      count[index]++;
      unknowns++;
    end
  endtask

  task automatic judge_cycle(input int cycle);
    judge(0, "tin_ready", tin_ready, cycle);
    judge(1, "tout_valid", tout_valid, cycle);
    judge(2, "cin_ready", cin_ready, cycle);
    judge(3, "cout_valid", cout_valid, cycle);
    for (int p = 0; p < 4; p++) begin
      judge(4 + 4 * p, $sformatf("u_part_%0d.rin_ready", p), rin_ready[p], cycle);
      judge(5 + 4 * p, $sformatf("u_part_%0d.rout_valid", p), rout_valid[p], cycle);
      judge(6 + 4 * p, $sformatf("u_part_%0d.ctl_req_ready", p), ctl_req_ready[p], cycle);
      judge(7 + 4 * p, $sformatf("u_part_%0d.ctl_rsp_valid", p), ctl_rsp_valid[p], cycle);
    end
  endtask

  // the SRAM models lose their contents while the bench holds reset
  always @(rst_n)
    bench_rst_n = rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // cycle n is judged at the falling edge after the n-th rising edge since rst_n rose, and the
  // falling edges while rst_n is low get the numbers -RESET_CYCLES to -1
  initial begin
    realtime fall;

    unknowns = 0;
    for (int i = 0; i < SIGNALS; i++)
      count[i] = 0;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    $display("before reset: %0d of %0d control outputs unknown", unknown_controls(), SIGNALS);

    #(0.3 * PERIOD);
    fall = $realtime;
    rst_n = 1'b0;
    for (int cycle = -RESET_CYCLES; cycle < 0; cycle++) begin
      @(negedge clk);
      judge_cycle(cycle);
    end
    #(fall + RESET_CYCLES * PERIOD - $realtime);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECKED; cycle++) begin
      @(negedge clk);
      judge_cycle(cycle);
    end

    scan_unknown = 0;
    for (int c = 0; c < CHAINS; c++)
      if ($isunknown(scan_out[c]))
        scan_unknown++;
    $display("scan_out: %0d of %0d bits unknown in functional mode, not judged", scan_unknown, CHAINS);

    for (int i = 0; i < SIGNALS; i++)
      if (count[i] != 0)
        $display("unknown: %s in %0d cycles, from cycle %0d to %0d", names[i], count[i], first[i], last[i]);
    if (unknowns == 0)
      $display("RESET PASS: %0d control outputs known in all %0d cycles of reset and %0d cycles after it",
               SIGNALS, RESET_CYCLES, CHECKED);
    else
      $display("RESET FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule

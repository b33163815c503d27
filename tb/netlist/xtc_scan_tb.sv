`timescale 1ns/1ps

module xtc_scan_tb #(
  parameter int CHAINS     = 82,
  parameter int MAX_LENGTH = 640,
  parameter int COMPARED   = 256
);

  localparam int CYCLES = MAX_LENGTH + COMPARED;

  logic              clk;
  logic              rst_n;
  logic [4:0]        scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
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
    .tout_ready (1'b0),
    .tout_data  (tout_data),
    .tout_sos   (tout_sos),
    .tout_sync  (tout_sync),
    .cin_valid  (1'b0),
    .cin_ready  (cin_ready),
    .cin_data   (32'd0),
    .cin_last   (1'b0),
    .cout_valid (cout_valid),
    .cout_ready (1'b0),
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

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0]       lfsr;

  // shift protocol and chain groups, from the test description
  logic [3:0]        chain_group [CHAINS];
  int                period;
  int                high;
  int                rise [5];
  int                shift_level [3];
  string             groups_file;

  task automatic setting(input string name, output int value);
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("ERROR no +%s", name);
      $finish;
    end
  endtask

  initial begin
    setting("period", period);
    setting("high", high);
    for (int g = 0; g < 5; g++)
      setting($sformatf("rise%0d", g), rise[g]);
    setting("test_mode", shift_level[0]);
    setting("scan_en", shift_level[1]);
    setting("rst_n", shift_level[2]);
    for (int c = 0; c < CHAINS; c++)
      chain_group[c] = 4'hf;
    if (!$value$plusargs("groups=%s", groups_file)) begin
      $display("ERROR no +groups");
      $finish;
    end
    $readmemh(groups_file, chain_group);
    for (int c = 0; c < CHAINS; c++)
      if (chain_group[c] > 4'd4) begin
        $display("ERROR chain %0d has no group in %s", c, groups_file);
        $finish;
      end
  end

  // Every path between two shift groups ends on a functional D input, which a shifting flop must
  // not sample (the exceptions of the shift constraints). The partitions' ring and control ports
  // carry those paths, so each is driven with a pattern of its own, new at every nanosecond. A link
  // between facing partitions is one net, forced once at the input of the partition that it enters.
  logic [511:0] noise [4];
  int           noise_changes;

`define XTC_FORCE_PORTS(p) \
    force dut.u_part_``p``.rin_valid     = noise[p][0]; \
    force dut.u_part_``p``.rin_data      = noise[p][128:1]; \
    force dut.u_part_``p``.rin_head      = noise[p][144:129]; \
    force dut.u_part_``p``.rout_ready    = noise[p][145]; \
    force dut.u_part_``p``.ctl_req_valid = noise[p][146]; \
    force dut.u_part_``p``.ctl_req_data  = noise[p][223:147]; \
    force dut.u_part_``p``.ctl_rsp_ready = noise[p][224]; \
    force dut.u_part_``p``.ctl_req_ready = noise[p][225]; \
    force dut.u_part_``p``.ctl_rsp_valid = noise[p][226]; \
    force dut.u_part_``p``.ctl_rsp_data  = noise[p][290:227];

`define XTC_FORCE_RING_OUT(p) \
    force dut.u_part_``p``.rout_valid    = noise[p][291]; \
    force dut.u_part_``p``.rout_data     = noise[p][419:292]; \
    force dut.u_part_``p``.rout_head     = noise[p][435:420];

  initial begin
    for (int p = 0; p < 4; p++)
      noise[p] = '0;
    `XTC_FORCE_PORTS(0)
    `XTC_FORCE_PORTS(1)
    `XTC_FORCE_PORTS(2)
    `XTC_FORCE_PORTS(3)
    // partition 1 feeds the corner stage, partition 3 the exit stage
    `XTC_FORCE_RING_OUT(1)
    `XTC_FORCE_RING_OUT(3)
    force dut.u_part_0.rin_ready = noise[0][436];
    force dut.u_part_2.rin_ready = noise[2][436];
    // a bad input for the check itself: partition 0's flops load D while the others shift
    if ($test$plusargs("sample_d"))
      force dut.u_part_0.scan_en = 1'b0;
  end

  function automatic int group_of(input int chain);
    return int'(chain_group[chain]);
  endfunction

  function automatic bit delayed_by(input int chain, input int length, input bit inverted);
    for (int k = MAX_LENGTH; k < CYCLES; k++)
      if (seen[chain][k] !== (sent[chain][k - length] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic sample_group(input int group, input int cycle);
    for (int c = 0; c < CHAINS; c++)
      if (group_of(c) == group) begin
        sent[c][cycle] = scan_in[c];
        seen[c][cycle] = scan_out[c];
      end
  endtask

  // shift
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = '0;
    scan_in = '0;
    lfsr = 32'h5eed_c0de;
    #1.0;
    test_mode = shift_level[0][0];
    scan_en = shift_level[1][0];
    rst_n = shift_level[2][0];
    #19.0;

    // clocks change on whole nanoseconds, the bench acts half a nanosecond later
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int step = 0; step < period; step++) begin
        for (int g = 0; g < 5; g++)
          scan_clk[g] = (step - rise[g] + period) % period < high;
        #0.5;
        for (int p = 0; p < 4; p++)
          for (int word = 0; word < 16; word++)
            noise[p][32 * word +: 32] = $urandom;
        noise_changes++;
        if (step == 0)
          for (int c = 0; c < CHAINS; c++) begin
            scan_in[c] = lfsr[0];
            lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
          end
        // each group just before its own rising edge
        for (int g = 0; g < 5; g++)
          if (step == (rise[g] - 1 + period) % period)
            sample_group(g, cycle);
        #0.5;
      end

    // each scan_out must repeat its own scan_in exactly one chain length later
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit inverted;

      length = 0;
      inverted = 1'b0;
      for (int l = 1; l <= MAX_LENGTH && length == 0; l++)
        if (delayed_by(c, l, 1'b0))
          length = l;
      for (int l = 1; l <= MAX_LENGTH && length == 0; l++)
        if (delayed_by(c, l, 1'b1)) begin
          length = l;
          inverted = 1'b1;
        end

      if (length == 0)
        $display("chain %0d group %0d broken", c, group_of(c));
      else if (inverted)
        $display("chain %0d group %0d inverted length %0d", c, group_of(c), length);
      else
        $display("chain %0d group %0d length %0d", c, group_of(c), length);
    end

    $display("shift: %0d scan clock periods, %0d compared", CYCLES, COMPARED);
    $display("noise: %0d new patterns on the partitions' ring and control ports", noise_changes);
    $finish;
  end

endmodule

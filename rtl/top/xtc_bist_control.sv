module xtc_bist_control
  import xtc_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             input_idle,
  input  logic             ring_empty,
  input  logic             output_empty,
  output logic             hold,

  output logic             partition_issue,
  input  logic             control_busy,
  input  logic [7:0]       partition_result,

  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [8:0]       sram_bist_addr,
  output logic [31:0]      sram_bist_din,
  output logic             sram_bist_hold,
  input  logic [4*32-1:0]  sram_data,

  output logic [1:0]       state,
  output logic [11:0]      fail
);

  logic       drained;
  logic       memory_start;
  logic       memory_busy;
  logic       memory_done;
  logic [3:0] memory_fail;
  logic       memory_pending;
  logic       memory_seen_busy;
  logic       partition_pending;

  xtc_mbist #(.WIDTH(32), .COUNT(4)) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (memory_start),
    .busy      (memory_busy),
    .done      (memory_done),
    .fail      (memory_fail),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_hold (sram_bist_hold),
    .dout      (sram_data)
  );

  // start both engines once nothing is left inside
  assign hold = state == BIST_DRAINING || state == BIST_RUNNING;
  assign drained = state == BIST_DRAINING && input_idle && ring_empty && output_empty;
  assign memory_start = drained;
  assign partition_issue = drained;

  // done is taken only after busy has been seen, so a done still held from the last run is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      fail <= 12'd0;
      memory_pending <= 1'b0;
      memory_seen_busy <= 1'b0;
      partition_pending <= 1'b0;
    end else begin
      if (start)
        state <= BIST_DRAINING;
      else if (drained)
        state <= BIST_RUNNING;
      else if (state == BIST_RUNNING && !memory_pending && !partition_pending) begin
        state <= BIST_DONE;
        fail <= {memory_fail, partition_result};
      end

      if (memory_start) begin
        memory_pending <= 1'b1;
        memory_seen_busy <= 1'b0;
      end else if (memory_seen_busy && memory_done)
        memory_pending <= 1'b0;
      else if (memory_busy)
        memory_seen_busy <= 1'b1;

      if (partition_issue)
        partition_pending <= 1'b1;
      else if (!control_busy)
        partition_pending <= 1'b0;
    end
  end

endmodule

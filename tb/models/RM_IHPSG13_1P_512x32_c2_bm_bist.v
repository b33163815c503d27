// the bench copies its rst_n into bench_rst_n. A model cannot name the bench, because the design
// is also elaborated without it, so the variable sits in the compilation unit and whichever model
// is read first declares it.
`ifndef RM_IHPSG13_BENCH_RESET
`define RM_IHPSG13_BENCH_RESET
bit bench_rst_n = 1'b1;

// the other way, the models give the bench the rising edge of A_CLK at which A_BIST_EN was last
// seen at each level, and how many SRAMs saw it there, so that the bench can time a reset into a
// chosen cycle of the BIST. The first index is 1 for the partitions' 64-bit SRAMs and 0 for the
// capture SRAMs, the second is the new level.
realtime bench_enable_time [2][2];
int      bench_enable_count [2][2];
`endif

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

  localparam WORDS = 512;
  localparam WIDTH = 32;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  reg [WIDTH-1:0] read_data;
  reg             read_faulty;
  reg             faulty;
  integer         fault_from;
  integer         word;

  // port select
  wire             port_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire             port_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire             port_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire             port_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]       port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] port_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] port_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire [WIDTH-1:0] merged    = (memory[port_addr] & ~port_bm) | (port_din & port_bm);

  initial begin
    for (word = 0; word < WORDS; word = word + 1)
      memory[word] = $urandom;
    read_data = $urandom;
    read_faulty = 1'b0;
  end

  // the macro has no reset pin, but reset can move its address and enable pins inside the setup
  // and hold window, so the contents are taken as lost whenever the bench asserts rst_n
  integer lost;

  always @(negedge bench_rst_n)
    for (lost = 0; lost < WORDS; lost = lost + 1)
      memory[lost] = $urandom;

  // operation table
  always @(posedge port_clk)
    if (port_men && port_ren) begin
      read_data <= port_wen ? merged : memory[port_addr];
      read_faulty <= faulty && port_addr >= fault_from[8:0];
    end

  always @(posedge port_clk)
    if (port_men && port_wen)
      memory[port_addr] <= merged;

  assign A_DOUT = {read_data[WIDTH-1:1], read_data[0] & !read_faulty};

  // fault injection
  string  fault_path;
  string  own_path;
  string  path;
  string  fault_head;
  string  fault_tail;
  integer tail;
  integer start;

  initial begin
    faulty = 1'b0;
    fault_from = 0;
    // netlists escape flattened names, so drop backslashes and spaces before matching
    path = $sformatf("%m");
    own_path = "";
    for (start = 0; start < path.len(); start = start + 1)
      if (path[start] != "\\" && path[start] != " ")
        own_path = {own_path, string'(path[start])};
    // the pattern is two parts around one '*', found in this order; netlists rename instances
    if ($value$plusargs("sram_fault=%s", fault_path) && fault_path.len() > 0) begin
      fault_head = fault_path;
      fault_tail = "";
      for (start = 0; start < fault_path.len(); start = start + 1)
        if (fault_path[start] == "*") begin
          fault_head = fault_path.substr(0, start - 1);
          fault_tail = fault_path.substr(start + 1, fault_path.len() - 1);
        end
      for (start = 0; start + fault_head.len() <= own_path.len(); start = start + 1)
        if (!faulty && own_path.substr(start, start + fault_head.len() - 1) == fault_head) begin
          faulty = fault_tail.len() == 0;
          for (tail = start + fault_head.len(); tail + fault_tail.len() <= own_path.len(); tail = tail + 1)
            if (fault_tail.len() > 0 && own_path.substr(tail, tail + fault_tail.len() - 1) == fault_tail)
              faulty = 1'b1;
        end
    end
    if (faulty) begin
      if (!$value$plusargs("sram_fault_from=%d", fault_from))
        fault_from = 0;
      $display("sram fault: %m reads data bit 0 as 0 from word %0d", fault_from);
    end
    if ($test$plusargs("sram_list"))
      $display("sram: %m");
  end

  // bist enable guard
  reg     enable_last;
  reg     access_last;
  reg     armed;
  integer quiet;
  integer edges;

  initial begin
    enable_last = 1'b0;
    access_last = 1'b0;
    armed = 1'b0;
    quiet = 0;
    edges = 0;
  end

  // the check arms only after four quiet cycles, so a random state before the first reset
  // cannot fire it, and a model that never armed says so at the end
  always @(posedge A_CLK) begin
    if (armed && A_BIST_EN != enable_last && (access_last || A_MEN || A_BIST_MEN))
      $error("A_BIST_EN changed to %b without A_MEN and A_BIST_MEN low in the cycle before and after", A_BIST_EN);
    quiet = (A_MEN || A_BIST_MEN || A_BIST_EN) ? 0 : quiet + 1;
    if (quiet >= 4)
      armed = 1'b1;
    if (A_BIST_EN != enable_last) begin
      if (bench_enable_time[WIDTH == 64][A_BIST_EN] != $realtime) begin
        bench_enable_time[WIDTH == 64][A_BIST_EN] = $realtime;
        bench_enable_count[WIDTH == 64][A_BIST_EN] = 0;
      end
      bench_enable_count[WIDTH == 64][A_BIST_EN] += 1;
    end
    enable_last = A_BIST_EN;
    access_last = A_MEN || A_BIST_MEN;
    edges = edges + 1;
  end

  final
    if (!armed && edges > 64)
      $error("bist enable guard never armed: A_MEN, A_BIST_MEN and A_BIST_EN were never low for four cycles");

endmodule

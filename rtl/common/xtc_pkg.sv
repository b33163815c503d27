package xtc_pkg;

  localparam int LANES = 2;
  localparam int SCAN_CHAINS = 16;
  localparam int YDEPTH = 6;

  // ring beats
  localparam int BEAT_WIDTH = 128;
  localparam int HEAD_WIDTH = 16;
  localparam int RING_WIDTH = BEAT_WIDTH + HEAD_WIDTH;

  typedef struct packed {
    logic       last;
    logic       sync;
    logic       sos;
    logic [1:0] beat;
    logic       kind;
    logic       sweep;
    logic [8:0] tone;
  } ring_head_t;

  localparam logic KIND_ESTIMATE = 1'b0;
  localparam logic KIND_OUTPUT = 1'b1;

  // control requests and responses
  localparam int CTL_REQ_WIDTH = 77;
  localparam int CTL_RSP_WIDTH = 64;

  typedef struct packed {
    logic [1:0]  op;
    logic        last;
    logic [4:0]  group;
    logic [1:0]  line;
    logic [2:0]  word;
    logic [63:0] data;
  } ctl_req_t;

  localparam logic [1:0] CTL_WRITE = 2'd0;
  localparam logic [1:0] CTL_READ = 2'd1;
  localparam logic [1:0] CTL_BIST = 2'd2;

  // coefficients
  localparam int GROUPS = 28;
  localparam logic [31:0] DINV_ONE = 32'h4000_0000;

  function automatic logic tone_has_group(input logic [8:0] tone);
    return tone < 9'(16 * GROUPS);
  endfunction

  // schedule
  localparam int LINE_CYCLES_NORM = (16 + LANES - 1) / LANES;
  localparam int LINE_CYCLES_PLAIN = (15 + LANES - 1) / LANES;
  localparam bit NORM_SLOT_ALWAYS = LINE_CYCLES_NORM == LINE_CYCLES_PLAIN;
  localparam int NORM_SLOT = 5 * LANES - 1;

  function automatic int index_bits(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

endpackage

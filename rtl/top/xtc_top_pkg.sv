package xtc_top_pkg;

  // scan
  localparam int SCAN_CHAINS_OWN = 18;
  localparam int SCAN_CHAINS_TOP = 4 * xtc_pkg::SCAN_CHAINS + SCAN_CHAINS_OWN;

  // ring stages and entry windows
  localparam int ENTRY_STAGES = 3;
  localparam int RETURN_STAGES = 4;
  localparam int LINE_CYCLES_NORM = (16 + xtc_pkg::LANES - 1) / xtc_pkg::LANES;
  localparam int LINE_CYCLES_PLAIN = (15 + xtc_pkg::LANES - 1) / xtc_pkg::LANES;
  localparam int NEW_WINDOW_CYCLES = LINE_CYCLES_NORM + 3 * LINE_CYCLES_PLAIN;
  localparam int RETURN_WINDOW_CYCLES = 4 * LINE_CYCLES_NORM;
  localparam int WINDOW_CYCLES = NEW_WINDOW_CYCLES + RETURN_WINDOW_CYCLES;
  localparam int RING_COUNT_WIDTH = 3;

  // tones
  localparam int BUFFER_BEATS = 8;
  localparam int TONE_WIDTH = xtc_pkg::BEAT_WIDTH + 2;
  localparam logic [8:0] FIRST_UNMAPPED_TONE = 9'd448;
  localparam logic [8:0] LAST_CAPTURE_TONE = 9'd447;
  localparam logic [6:0] LAST_CAPTURE_SLOT = 7'd111;
  localparam logic [4:0] LAST_GROUP = 5'(xtc_pkg::GROUPS - 1);

  // request opcodes
  localparam logic [3:0] OP_COEF_WRITE = 4'd1;
  localparam logic [3:0] OP_COEF_READ = 4'd2;
  localparam logic [3:0] OP_CAPTURE_ARM = 4'd3;
  localparam logic [3:0] OP_CAPTURE_READ = 4'd4;
  localparam logic [3:0] OP_BIST_START = 4'd5;
  localparam logic [3:0] OP_STATUS_READ = 4'd6;

  // reply status
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_RANGE = 4'd3;
  localparam logic [3:0] STATUS_BUSY = 4'd4;

  // capture_state and bist_state codes
  localparam logic [1:0] CAPTURE_IDLE = 2'd0;
  localparam logic [1:0] CAPTURE_ARMED = 2'd1;
  localparam logic [1:0] CAPTURE_RUNNING = 2'd2;
  localparam logic [1:0] CAPTURE_DONE = 2'd3;

  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_DRAINING = 2'd1;
  localparam logic [1:0] BIST_RUNNING = 2'd2;
  localparam logic [1:0] BIST_DONE = 2'd3;

endpackage

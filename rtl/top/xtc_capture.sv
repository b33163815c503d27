module xtc_capture
  import xtc_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           tap_valid,
  input  logic [1:0]                     tap_beat,
  input  logic [8:0]                     tap_tone,
  input  logic                           tap_sos,
  input  logic                           tap_sync,
  input  logic [xtc_pkg::BEAT_WIDTH-1:0] tap_data,

  input  logic                           arm,
  input  logic                           read,
  input  logic [6:0]                     read_slot,
  input  logic [3:0]                     read_line,
  output logic                           read_valid,
  output logic [31:0]                    read_word,
  output logic [1:0]                     state,

  input  logic                           bist_en,
  input  logic                           bist_men,
  input  logic                           bist_wen,
  input  logic                           bist_ren,
  input  logic [8:0]                     bist_addr,
  input  logic [31:0]                    bist_din,
  input  logic                           bist_hold,
  input  logic                           scan_en,
  output logic [4*32-1:0]                pin_data
);

  logic        tone_first;
  logic        symbol_start;
  logic        symbol_end;
  logic        store_tone;
  logic        store_first;
  logic        store;
  logic [8:0]  store_address;
  logic [8:0]  read_address;
  logic        read_delayed;
  logic [1:0]  word_delayed;
  logic [1:0]  word_selected;
  logic [4*32-1:0] sram_dout;

  // state
  assign tone_first = tap_valid && tap_beat == 2'd0;
  assign symbol_start = tone_first && state == CAPTURE_ARMED && tap_sos && tap_sync;
  assign symbol_end = state == CAPTURE_RUNNING && ((tone_first && tap_sos) || (tap_valid && tap_beat == 2'd3 && tap_tone == LAST_CAPTURE_TONE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CAPTURE_IDLE;
      store_tone <= 1'b0;
    end else begin
      if (arm)
        state <= CAPTURE_ARMED;
      else if (symbol_start)
        state <= CAPTURE_RUNNING;
      else if (symbol_end)
        state <= CAPTURE_DONE;

      if (arm)
        store_tone <= 1'b0;
      else if (tone_first)
        store_tone <= store_first;
    end
  end

  // every fourth tone, one beat a cycle
  assign store_first = (symbol_start || (state == CAPTURE_RUNNING && !tap_sos)) && tap_tone[1:0] == 2'b00;
  assign store = !arm && tap_valid && (tap_beat == 2'd0 ? store_first : store_tone);
  assign store_address = {tap_tone[8:2], tap_beat};
  assign read_address = {read_slot, read_line[3:2]};

  for (genvar m = 0; m < 4; m++) begin : g_sram
    xtc_sram #(.WIDTH(32)) u_sram (
      .clk       (clk),
      .men       (store || read),
      .wen       (store),
      .ren       (read),
      .addr      (store ? store_address : read_address),
      .din       (tap_data[32*m +: 32]),
      .dout      (sram_dout[32*m +: 32]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_hold (bist_hold),
      .scan_en   (scan_en)
    );

    always_ff @(posedge clk) begin
      pin_data[32*m +: 32] <= sram_dout[32*m +: 32];
    end
  end

  // read data two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_delayed <= read;
      read_valid <= read_delayed;
    end
  end

  always_ff @(posedge clk) begin
    word_delayed <= read_line[1:0];
    word_selected <= word_delayed;
  end

  assign read_word = pin_data[32*word_selected +: 32];

endmodule

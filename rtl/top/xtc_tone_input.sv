module xtc_tone_input
  import xtc_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           tin_valid,
  output logic                           tin_ready,
  input  logic [xtc_pkg::BEAT_WIDTH-1:0] tin_data,
  input  logic                           tin_sos,
  input  logic                           tin_sync,

  input  logic                           hold,
  output logic                           idle,
  output logic                           unmapped_tone,

  output logic                           tap_valid,
  output logic [1:0]                     tap_beat,
  output logic [8:0]                     tap_tone,
  output logic                           tap_sos,
  output logic                           tap_sync,
  output logic [xtc_pkg::BEAT_WIDTH-1:0] tap_data,

  output logic                           head_valid,
  output logic [xtc_pkg::BEAT_WIDTH-1:0] head_data,
  output logic [8:0]                     head_tone,
  output logic                           head_sos,
  output logic                           head_sync,
  input  logic                           head_pop
);

  localparam int COUNT_WIDTH = $clog2(BUFFER_BEATS + 1);

  logic                           accept;
  logic [1:0]                     port_beat;
  logic [1:0]                     port_beat_next;
  logic [COUNT_WIDTH-1:0]         beats_held;
  logic [COUNT_WIDTH-1:0]         beats_held_next;

  logic                           beat_valid;
  logic [1:0]                     beat_number;
  logic [xtc_pkg::BEAT_WIDTH-1:0] beat_data;
  logic                           beat_sos;
  logic                           beat_sync;
  logic                           beat_first;
  logic [8:0]                     first_tone;
  logic [8:0]                     next_tone;

  logic                           write_slot;
  logic [2:0]                     read_pointer;
  logic [xtc_pkg::BEAT_WIDTH-1:0] entry_data [2][4];
  logic [8:0]                     slot_tone [2];
  logic                           slot_sos [2];
  logic                           slot_sync [2];

  // port registers
  assign accept = tin_valid && tin_ready;
  assign port_beat_next = accept ? port_beat + 2'd1 : port_beat;

  always_ff @(posedge clk) begin
    beat_data <= tin_data;
    beat_sos <= tin_sos;
    beat_sync <= tin_sync;
    beat_number <= port_beat;
  end

  // tin_ready leaves room for the beat that may be accepted while it is high
  assign beats_held_next = beats_held + COUNT_WIDTH'(accept) - COUNT_WIDTH'(head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      port_beat <= 2'd0;
      beats_held <= '0;
      tin_ready <= 1'b0;
    end else begin
      beat_valid <= accept;
      port_beat <= port_beat_next;
      beats_held <= beats_held_next;
      tin_ready <= beats_held_next != COUNT_WIDTH'(BUFFER_BEATS) && !(hold && port_beat_next == 2'd0);
    end
  end

  assign idle = beats_held == '0 && !tin_ready;

  // tone index
  assign beat_first = beat_valid && beat_number == 2'd0;
  assign first_tone = beat_sos ? 9'd0 : next_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tone <= 9'd0;
      unmapped_tone <= 1'b0;
    end else begin
      if (beat_first)
        next_tone <= (&first_tone) ? first_tone : first_tone + 9'd1;
      unmapped_tone <= beat_first && first_tone >= FIRST_UNMAPPED_TONE;
    end
  end

  // capture tap
  assign tap_valid = beat_valid;
  assign tap_beat = beat_number;
  assign tap_data = beat_data;
  assign tap_tone = beat_number == 2'd0 ? first_tone : slot_tone[write_slot];
  assign tap_sos = beat_number == 2'd0 ? beat_sos : slot_sos[write_slot];
  assign tap_sync = beat_number == 2'd0 ? beat_sync : slot_sync[write_slot];

  // two-tone buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_pointer <= 3'd0;
    end else begin
      if (beat_valid && beat_number == 2'd3)
        write_slot <= !write_slot;
      if (head_pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_first) begin
      slot_tone[write_slot] <= first_tone;
      slot_sos[write_slot] <= beat_sos;
      slot_sync[write_slot] <= beat_sync;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic                           entry_clock;
      logic [xtc_pkg::BEAT_WIDTH-1:0] stored;

      xtc_clock_gate u_gate (
        .clk     (clk),
        .enable  (beat_valid && write_slot == 1'(s) && beat_number == 2'(b)),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= beat_data;
      end

      assign entry_data[s][b] = stored;
    end
  end

  // the beat in the port register is counted but not yet written
  assign head_valid = beats_held > COUNT_WIDTH'(beat_valid);
  assign head_data = entry_data[read_pointer[2]][read_pointer[1:0]];
  assign head_tone = slot_tone[read_pointer[2]];
  assign head_sos = slot_sos[read_pointer[2]];
  assign head_sync = slot_sync[read_pointer[2]];

endmodule

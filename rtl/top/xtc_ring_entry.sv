module xtc_ring_entry
  import xtc_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           new_valid,
  input  logic [xtc_pkg::BEAT_WIDTH-1:0] new_data,
  input  logic [8:0]                     new_tone,
  input  logic                           new_sos,
  input  logic                           new_sync,
  output logic                           new_pop,

  input  logic                           write_pending,
  input  logic [4:0]                     write_group,

  input  logic                           return_valid,
  output logic                           return_ready,
  input  logic [xtc_pkg::RING_WIDTH-1:0] return_data,

  input  logic                           tone_delivered,
  output logic [RING_COUNT_WIDTH-1:0]    ring_tones,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [xtc_pkg::RING_WIDTH-1:0] out_data
);

  localparam int WINDOW_WIDTH = $clog2(WINDOW_CYCLES);

  xtc_pkg::ring_head_t            return_head;
  logic                           unused_return_head;
  logic                           return_take;
  logic [3:0]                     return_present;
  logic [xtc_pkg::BEAT_WIDTH-1:0] return_beat [4];
  logic [8:0]                     return_tone;
  logic                           return_sos;
  logic                           return_sync;

  logic [WINDOW_WIDTH-1:0]        window_count;
  logic                           sending;
  logic                           sending_return;
  logic [1:0]                     send_beat;
  logic                           hold;
  logic [4:0]                     hold_group;
  logic                           new_held;
  logic                           admit_new;
  logic                           admit_return;
  logic                           active;
  logic                           from_return;
  logic                           transfer;
  logic                           tone_sent;
  logic [RING_COUNT_WIDTH-1:0]    ring_tones_next;
  logic [8:0]                     source_tone;
  logic                           source_sos;
  logic                           source_sync;
  logic [8:0]                     held_tone;
  logic                           held_sos;
  logic                           held_sync;
  xtc_pkg::ring_head_t            out_head;

  // return buffer, one slot per beat number
  assign return_head = return_data[xtc_pkg::RING_WIDTH-1 -: xtc_pkg::HEAD_WIDTH];
  assign return_ready = !return_present[return_head.beat];
  assign return_take = return_valid && return_ready;
  assign unused_return_head = ^{return_head.last, return_head.sweep, return_head.kind};

  for (genvar b = 0; b < 4; b++) begin : g_return_beat
    logic                           beat_clock;
    logic [xtc_pkg::BEAT_WIDTH-1:0] stored;

    xtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (return_take && return_head.beat == 2'(b)),
      .scan_en (scan_en),
      .gclk    (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored <= return_data[xtc_pkg::BEAT_WIDTH-1:0];
    end

    assign return_beat[b] = stored;
  end

  always_ff @(posedge clk) begin
    if (return_take) begin
      return_tone <= return_head.tone;
      return_sos <= return_head.sos;
      return_sync <= return_head.sync;
    end
  end

  // A new tone of the group under a coefficient write waits, and the tones behind it with it, so
  // that the group drains and the partition can take the write. The hold is registered because the
  // decoder lies in the corner square, and the cycle it lags is covered by the partition's own check.
  always_ff @(posedge clk) begin
    hold_group <= write_group;
  end

  assign new_held = hold && new_tone[8:4] == hold_group;

  // admission in the first cycle of a window
  assign admit_new = !sending && window_count == '0 && new_valid && !new_held && ring_tones < RING_COUNT_WIDTH'(xtc_pkg::YDEPTH);

  // beats 0 and 1 come back early, forwarded at the start of the later visits, so a returning tone
  // waits for beat 2 and goes without partition 3's own beat, as partition 0's early start allows
  assign admit_return = !sending && window_count == WINDOW_WIDTH'(NEW_WINDOW_CYCLES) && (&return_present[2:0]);
  assign active = sending || admit_new || admit_return;
  assign from_return = sending ? sending_return : admit_return;

  assign out_valid = active && (from_return ? return_present[send_beat] : new_valid);
  assign transfer = out_valid && out_ready;
  assign tone_sent = transfer && send_beat == 2'd3;
  assign new_pop = transfer && !from_return;

  // both buffers may take the next tone's beat 0 while this tone is still leaving
  assign source_tone = admit_return ? return_tone : new_tone;
  assign source_sos = admit_return ? return_sos : new_sos;
  assign source_sync = admit_return ? return_sync : new_sync;

  always_ff @(posedge clk) begin
    if (!sending) begin
      held_tone <= source_tone;
      held_sos <= source_sos;
      held_sync <= source_sync;
    end
  end

  // header
  always_comb begin
    out_head.last = send_beat == 2'd3;
    out_head.sync = sending ? held_sync : source_sync;
    out_head.sos = sending ? held_sos : source_sos;
    out_head.beat = send_beat;
    out_head.kind = xtc_pkg::KIND_ESTIMATE;
    out_head.sweep = from_return;
    out_head.tone = sending ? held_tone : source_tone;
  end

  assign out_data = {out_head, from_return ? return_beat[send_beat] : new_data};

  // tones in the ring, from admission to the exit
  assign ring_tones_next = ring_tones + RING_COUNT_WIDTH'(admit_new) - RING_COUNT_WIDTH'(tone_delivered);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      sending_return <= 1'b0;
      send_beat <= 2'd0;
      return_present <= 4'b0000;
      ring_tones <= '0;
      window_count <= '0;
      hold <= 1'b0;
    end else begin
      sending <= active && !tone_sent;
      hold <= write_pending;
      sending_return <= from_return;
      if (transfer)
        send_beat <= send_beat + 2'd1;

      for (int b = 0; b < 4; b++) begin
        if (return_take && return_head.beat == 2'(b))
          return_present[b] <= 1'b1;
        else if (transfer && from_return && send_beat == 2'(b))
          return_present[b] <= 1'b0;
      end

      ring_tones <= ring_tones_next;

      // the window counter waits at a new-tone window while the ring is empty
      if (ring_tones_next == '0 || window_count == WINDOW_WIDTH'(WINDOW_CYCLES - 1))
        window_count <= '0;
      else
        window_count <= window_count + 1'b1;
    end
  end

endmodule

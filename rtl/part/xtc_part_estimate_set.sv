module xtc_part_estimate_set (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              alloc,
  input  logic [8:0]        alloc_tone,
  input  logic              alloc_sweep,
  input  logic              alloc_sos,
  input  logic              alloc_sync,
  input  logic              beat_write,
  input  logic [1:0]        beat_index,
  input  logic [127:0]      beat_data,
  input  logic              beat_last,
  input  logic              output_received,

  input  logic              start,
  input  logic              line_write,
  input  logic [1:0]        line_index,
  input  logic [31:0]       line_data,
  input  logic              lines_final,

  input  logic              forward_estimate,
  input  logic [1:0]        forward_index,
  input  logic              forward_output,
  input  logic              own_sent,
  input  logic              release_set,

  output logic              busy,
  output logic              started,
  output logic              complete,
  output logic              lines_done,
  output logic              own_estimate_sent,
  output logic [3:0]        present,
  output logic [3:1]        forwarded,
  output logic [1:0]        output_count,
  output logic [8:0]        tone,
  output logic              sweep,
  output logic              sos,
  output logic              sync,
  output logic [15:0][31:0] entries
);

  logic [3:0] beat_select;
  logic [3:1] forward_select;

  assign beat_select = beat_write ? 4'b0001 << beat_index : 4'b0000;
  assign forward_select = {forward_index == 2'd3, forward_index == 2'd2, forward_index == 2'd1};

  // tone state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      started <= 1'b0;
      complete <= 1'b0;
      lines_done <= 1'b0;
      own_estimate_sent <= 1'b0;
      present <= 4'b0000;
      forwarded <= 3'b000;
      output_count <= 2'd0;
    end else if (alloc) begin
      busy <= 1'b1;
      started <= 1'b0;
      complete <= beat_last;
      lines_done <= 1'b0;
      own_estimate_sent <= 1'b0;
      present <= beat_select;
      forwarded <= 3'b000;
      output_count <= {1'b0, output_received};
    end else begin
      if (release_set) begin
        busy <= 1'b0;
      end
      if (start) begin
        started <= 1'b1;
      end
      if (beat_last) begin
        complete <= 1'b1;
      end
      if (lines_final) begin
        lines_done <= 1'b1;
      end
      if (own_sent) begin
        own_estimate_sent <= 1'b1;
      end
      present <= present | beat_select;
      if (forward_estimate) begin
        forwarded <= forwarded | forward_select;
      end
      output_count <= output_count + {1'b0, output_received} - {1'b0, forward_output};
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      tone <= alloc_tone;
      sweep <= alloc_sweep;
      sos <= alloc_sos;
      sync <= alloc_sync;
    end
  end

  // entries, each with its own clock gate
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        from_line;
    logic        enable;
    logic        gclk;
    logic [31:0] value;

    if (entry < 4) begin : g_own
      assign from_line = line_write & (line_index == 2'(entry));
    end else begin : g_other
      assign from_line = 1'b0;
    end

    assign enable = from_line | beat_select[entry / 4];

    xtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= from_line ? line_data : beat_data[32 * (entry % 4) +: 32];
    end

    assign entries[entry] = value;
  end

endmodule

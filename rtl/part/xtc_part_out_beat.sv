module xtc_part_out_beat (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            alloc,
  input  logic            alloc_set,
  input  logic            write,
  input  logic [1:0]      word,
  input  logic [31:0]     data,
  input  logic            release_beat,
  output logic            busy,
  output logic            full,
  output logic            set,
  output logic [3:0][31:0] beat
);

  // the beat is full once the last line's normalization is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      full <= 1'b0;
      set <= 1'b0;
    end else if (alloc) begin
      busy <= 1'b1;
      full <= 1'b0;
      set <= alloc_set;
    end else if (release_beat) begin
      busy <= 1'b0;
      full <= 1'b0;
    end else if (write && word == 2'd3) begin
      full <= 1'b1;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_word
    logic        gclk;
    logic [31:0] value;

    xtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write & (word == 2'(index))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= data;
    end

    assign beat[index] = value;
  end

endmodule

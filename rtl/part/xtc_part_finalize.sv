module xtc_part_finalize
  import xtc_pkg::*;
(
  input  logic                          clk,
  input  logic                          line_close,
  input  logic [1:0]                    line,
  input  logic [3:0][31:0]              y,
  input  logic                          finalize,
  input  logic [LANES-1:0][37:0]        acc_real,
  input  logic [LANES-1:0][37:0]        acc_imag,
  input  logic signed [32:0]            norm_real,
  input  logic signed [32:0]            norm_imag,
  output logic [31:0]                   estimate,
  output logic [31:0]                   last_estimate,
  output logic [31:0]                   output_word
);

  // round half up to an integer, then saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [39:0] value);
    logic signed [25:0] whole;
    whole = 26'(value >>> 14);
    if (whole > 26'sd32767) begin
      return 16'h7fff;
    end else if (whole < -26'sd32768) begin
      return 16'h8000;
    end
    return whole[15:0];
  endfunction

  // line finalize, all in one cycle
  logic signed [39:0] sum_real;
  logic signed [39:0] sum_imag;
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;

  always_comb begin
    sum_real = '0;
    sum_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_real = sum_real + 40'(signed'(acc_real[lane]));
      sum_imag = sum_imag + 40'(signed'(acc_imag[lane]));
    end
  end

  // y is taken at the line's last issue, because a visit that starts next reloads the y register
  logic [31:0] y_line;

  always_ff @(posedge clk) begin
    if (line_close) begin
      y_line <= y[line];
    end
  end

  assign y_real = y_line[31:16];
  assign y_imag = y_line[15:0];

  // y * 2^14 + 2^13 is a plain concatenation
  assign estimate[31:16] = round_saturate({{10{y_real[15]}}, y_real, 14'h2000} - sum_real);
  assign estimate[15:0] = round_saturate({{10{y_imag[15]}}, y_imag, 14'h2000} - sum_imag);

  always_ff @(posedge clk) begin
    if (finalize) begin
      last_estimate <= estimate;
    end
  end

  // normalization rounding path
  assign output_word[31:16] = round_saturate(40'(norm_real) + 40'sd8192);
  assign output_word[15:0] = round_saturate(40'(norm_imag) + 40'sd8192);

endmodule

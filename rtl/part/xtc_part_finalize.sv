module xtc_part_finalize
  import xtc_pkg::*;
(
  input  logic                          clk,
  input  logic [1:0]                    accumulate_line,
  input  logic [3:0][31:0]              y,
  input  logic                          finalize,
  input  logic [LANES-1:0][37:0]        acc_real,
  input  logic [LANES-1:0][37:0]        acc_imag,
  input  logic signed [32:0]            norm_real,
  input  logic signed [32:0]            norm_imag,
  output logic [37:0]                   preload_real,
  output logic [37:0]                   preload_imag,
  output logic [31:0]                   estimate,
  output logic [31:0]                   last_estimate,
  output logic [31:0]                   output_word
);

  // drop the 14 fraction bits, saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic [39:0] value);
    if (value[39:29] == '0 || value[39:29] == '1) begin
      return value[29:14];
    end
    return value[39] ? 16'h8000 : 16'h7fff;
  endfunction

  // lane 0 starts a line from y * 2^14 + 2^13, the other lanes from zero
  // y is read at the line's first accumulate, which always comes before the next visit reloads the y register
  logic signed [15:0] y_real;
  logic signed [15:0] y_imag;

  assign y_real = y[accumulate_line][31:16];
  assign y_imag = y[accumulate_line][15:0];
  assign preload_real = {{8{y_real[15]}}, y_real, 14'h2000};
  assign preload_imag = {{8{y_imag[15]}}, y_imag, 14'h2000};

  // line finalize, all in one cycle
  logic [37:0] sum_real;
  logic [37:0] sum_imag;

  always_comb begin
    sum_real = '0;
    sum_imag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_real = sum_real + acc_real[lane];
      sum_imag = sum_imag + acc_imag[lane];
    end
  end

  assign estimate[31:16] = round_saturate(40'(signed'(sum_real)));
  assign estimate[15:0] = round_saturate(40'(signed'(sum_imag)));

  always_ff @(posedge clk) begin
    if (finalize) begin
      last_estimate <= estimate;
    end
  end

  // normalization rounding path
  assign output_word[31:16] = round_saturate(40'(norm_real) + 40'sd8192);
  assign output_word[15:0] = round_saturate(40'(norm_imag) + 40'sd8192);

endmodule

module xtc_part_lane
  import xtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                term,
  input  logic                norm,
  input  logic [3:0]          index,
  input  logic                sram,
  input  logic                half,
  input  logic                first,
  input  logic                nogroup,
  input  logic [1:0]          word,

  input  logic [15:0][31:0]   operands,
  input  logic [31:0]         norm_operand,
  input  logic [1:0][63:0]    coef_pins,
  input  logic [31:0]         dinv,
  input  logic signed [37:0]  preload_real,
  input  logic signed [37:0]  preload_imag,

  output logic signed [37:0]  acc_real,
  output logic signed [37:0]  acc_imag,
  output logic                norm_valid,
  output logic [1:0]          norm_word,
  output logic signed [32:0]  norm_real,
  output logic signed [32:0]  norm_imag
);

  // operand stage
  logic       term_fetch;
  logic       norm_fetch;
  logic [3:0] index_fetch;
  logic       sram_fetch;
  logic       half_fetch;
  logic       first_fetch;
  logic       nogroup_fetch;
  logic [1:0] word_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_fetch <= 1'b0;
      norm_fetch <= 1'b0;
    end else begin
      term_fetch <= term;
      norm_fetch <= norm;
    end
  end

  always_ff @(posedge clk) begin
    index_fetch <= index;
    sram_fetch <= sram;
    half_fetch <= half;
    first_fetch <= first;
    nogroup_fetch <= nogroup;
    word_fetch <= word;
  end

  // first multiply stage
  logic        term_multiply;
  logic        norm_multiply;
  logic        sram_multiply;
  logic        half_multiply;
  logic        first_multiply;
  logic        nogroup_multiply;
  logic [1:0]  word_multiply;
  logic [31:0] operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_multiply <= 1'b0;
      norm_multiply <= 1'b0;
    end else begin
      term_multiply <= term_fetch;
      norm_multiply <= norm_fetch;
    end
  end

  always_ff @(posedge clk) begin
    sram_multiply <= sram_fetch;
    half_multiply <= half_fetch;
    first_multiply <= first_fetch;
    nogroup_multiply <= nogroup_fetch;
    word_multiply <= word_fetch;
    operand <= norm_fetch ? norm_operand : operands[index_fetch];
  end

  // coefficient, forced for tones without a group
  logic [63:0]        pin_pair;
  logic [31:0]        pin_word;
  logic [31:0]        coefficient;
  logic signed [15:0] coef_real;
  logic signed [15:0] coef_imag;
  logic signed [15:0] value_real;
  logic signed [15:0] value_imag;

  assign pin_pair = coef_pins[sram_multiply];
  assign pin_word = half_multiply ? pin_pair[63:32] : pin_pair[31:0];

  always_comb begin
    if (norm_multiply) begin
      coefficient = nogroup_multiply ? DINV_ONE : dinv;
    end else begin
      coefficient = nogroup_multiply ? 32'd0 : pin_word;
    end
  end

  assign coef_real = coefficient[31:16];
  assign coef_imag = coefficient[15:0];
  assign value_real = operand[31:16];
  assign value_imag = operand[15:0];

  // second multiply stage
  logic               term_combine;
  logic               norm_combine;
  logic               first_combine;
  logic [1:0]         word_combine;
  logic signed [24:0] rr_high;
  logic signed [24:0] rr_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] ri_high;
  logic signed [24:0] ri_low;
  logic signed [24:0] ir_high;
  logic signed [24:0] ir_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_combine <= 1'b0;
      norm_combine <= 1'b0;
    end else begin
      term_combine <= term_multiply;
      norm_combine <= norm_multiply;
    end
  end

  always_ff @(posedge clk) begin
    first_combine <= first_multiply;
    word_combine <= word_multiply;

    // products are split on the operand bytes to shorten the first stage
    rr_high <= 25'(coef_real) * 25'(signed'(value_real[15:8]));
    rr_low <= 25'(coef_real) * 25'(signed'({1'b0, value_real[7:0]}));
    ii_high <= 25'(coef_imag) * 25'(signed'(value_imag[15:8]));
    ii_low <= 25'(coef_imag) * 25'(signed'({1'b0, value_imag[7:0]}));
    ri_high <= 25'(coef_real) * 25'(signed'(value_imag[15:8]));
    ri_low <= 25'(coef_real) * 25'(signed'({1'b0, value_imag[7:0]}));
    ir_high <= 25'(coef_imag) * 25'(signed'(value_real[15:8]));
    ir_low <= 25'(coef_imag) * 25'(signed'({1'b0, value_real[7:0]}));
  end

  // accumulate stage
  logic               term_accumulate;
  logic               norm_accumulate;
  logic               first_accumulate;
  logic [1:0]         word_accumulate;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_accumulate <= 1'b0;
      norm_accumulate <= 1'b0;
    end else begin
      term_accumulate <= term_combine;
      norm_accumulate <= norm_combine;
    end
  end

  always_ff @(posedge clk) begin
    first_accumulate <= first_combine;
    word_accumulate <= word_combine;
    product_real <= {rr_high, 8'd0} + 33'(rr_low) - {ii_high, 8'd0} - 33'(ii_low);
    product_imag <= {ri_high, 8'd0} + 33'(ri_low) + {ir_high, 8'd0} + 33'(ir_low);
  end

  // a line's first term loads the preload in the cycle the finalize reads the previous sum,
  // and products are subtracted so that the finalize only adds the lanes
  always_ff @(posedge clk) begin
    if (term_accumulate) begin
      acc_real <= (first_accumulate ? preload_real : acc_real) - 38'(product_real);
      acc_imag <= (first_accumulate ? preload_imag : acc_imag) - 38'(product_imag);
    end
  end

  // normalization products bypass the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= norm_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_accumulate) begin
      norm_word <= word_accumulate;
      norm_real <= product_real;
      norm_imag <= product_imag;
    end
  end

endmodule

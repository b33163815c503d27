module xtc_reply_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic        word_last,

  output logic        cout_valid,
  input  logic        cout_ready,
  output logic [31:0] cout_data,
  output logic        cout_last,

  output logic        reply_sent
);

  // a new word is taken only into an empty register, so cout_ready reaches nothing but the valid flop
  assign word_ready = !cout_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cout_valid <= 1'b0;
      reply_sent <= 1'b0;
    end else begin
      cout_valid <= cout_valid ? !cout_ready : word_valid;
      reply_sent <= cout_valid && cout_ready && cout_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      cout_data <= word_data;
      cout_last <= word_last;
    end
  end

endmodule

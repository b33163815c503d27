module xtc_part_dinv (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           load,
  input  logic           sram,
  input  logic [1:0][63:0] coef_pins,
  output logic [31:0]    dinv
);

  logic load_fetch;
  logic load_capture;
  logic sram_fetch;
  logic sram_capture;

  // word 7 reaches the pin registers two cycles after its read is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_fetch <= 1'b0;
      load_capture <= 1'b0;
    end else begin
      load_fetch <= load;
      load_capture <= load_fetch;
    end
  end

  always_ff @(posedge clk) begin
    sram_fetch <= sram;
    sram_capture <= sram_fetch;
    if (load_capture) begin
      dinv <= coef_pins[sram_capture][63:32];
    end
  end

endmodule

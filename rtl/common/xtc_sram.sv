module xtc_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_din,
  input  logic             bist_hold,
  input  logic             scan_en
);

  // Both enables are held low while the chains shift, because scan data reaches the control
  // registers and would toggle A_BIST_EN next to an access, against the guard cycles.
  logic macro_men;
  logic macro_bist_men;

  assign macro_men = men & ~bist_hold & ~scan_en;
  assign macro_bist_men = bist_men & ~scan_en;

  generate
    if (WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end else if (WIDTH == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({WIDTH{1'b1}})
      );
    end
  endgenerate

endmodule

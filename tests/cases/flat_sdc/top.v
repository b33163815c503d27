module top (launch_clk, capture_clk, in, out);
  input launch_clk;
  input capture_clk;
  input in;
  output out;

  wire link;

  sg13g2_dfrbpq_1 u_launch (.CLK(launch_clk), .D(in), .RESET_B(1'b1), .Q(link));
  block u_block (.clk(capture_clk), .d(link), .q(out));
endmodule

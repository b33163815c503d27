module block (clk, d, q);
  input clk;
  input d;
  output q;

  wire d_buffered;

  sg13g2_buf_1 u_buffer (.A(d), .X(d_buffered));
  sg13g2_dfrbpq_1 u_register (.CLK(clk), .D(d_buffered), .RESET_B(1'b1), .Q(q));
endmodule

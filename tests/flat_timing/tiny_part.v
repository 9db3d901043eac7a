// Partition of the flat-timing test: two inverters, a register and an output buffer
module tiny_part (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;

  wire d1;
  wire d2;
  wire q;

  sg13g2_inv_1 u_inv0 (.A(din), .Y(d1));
  sg13g2_inv_1 u_inv1 (.A(d1), .Y(d2));
  sg13g2_dfrbpq_1 u_reg (.CLK(clk), .D(d2), .RESET_B(rst_n), .Q(q));
  sg13g2_buf_1 u_out (.A(q), .X(dout));
endmodule

// Top of the flat-timing test: two partition copies in a chain between top registers
module tiny_top (clk, rst_n, in_a, out_y);
  input clk;
  input rst_n;
  input in_a;
  output out_y;

  wire ck_buf;
  wire a_q;
  wire link0;
  wire link1;
  wire y_d;

  sg13g2_buf_4 u_clk_buf (.A(clk), .X(ck_buf));
  sg13g2_dfrbpq_1 u_in_reg (.CLK(ck_buf), .D(in_a), .RESET_B(rst_n), .Q(a_q));
  tiny_part u_part0 (.clk(ck_buf), .rst_n(rst_n), .din(a_q), .dout(link0));
  tiny_part u_part1 (.clk(ck_buf), .rst_n(rst_n), .din(link0), .dout(link1));
  sg13g2_nand2_1 u_mix (.A(link1), .B(a_q), .Y(y_d));
  sg13g2_dfrbpq_1 u_out_reg (.CLK(ck_buf), .D(y_d), .RESET_B(rst_n), .Q(out_y));
endmodule

// Scan test netlist: two scanned clock roots, each with clock-gate branches
// and a synchronizer, and a test clock whose flops stay off the chains. The
// flops are scan flops with their scan pins open, as scan replacement leaves
// them, and every scan_out is tied low.

module scan_small (clk_a, clk_b, tck, rst_n, enable, din, dout, test_mode, test_scan_en, scan_in, scan_out);
  input clk_a, clk_b, tck, rst_n, din, test_mode, test_scan_en;
  input [1:0] enable;
  input [2:0] scan_in;
  output dout;
  output [2:0] scan_out;
  wire gclk_0, gclk_1, clk_b_buf, high;
  wire q_root_0, q_root_1, q_root_2, q_root_3, q_root_4, q_root_5, q_root_6, q_root_7,
       q_u_first_data_0, q_u_first_data_1, q_u_first_data_2, q_u_first_data_3, q_u_first_data_4,
       q_u_first_data_5, q_u_first_data_6, q_u_first_data_7, q_u_second_data_0,
       q_u_second_data_1, q_u_second_data_2, q_u_second_data_3, q_u_second_data_4,
       q_u_second_data_5, q_u_second_data_6, q_u_second_data_7, q_u_link_data_0, q_u_link_data_1,
       q_u_link_data_2, q_u_link_data_3, q_u_link_data_4, q_u_link_data_5, q_u_link_sync_stage1,
       q_u_link_sync_q, q_u_link_reset_stage1, q_u_link_reset_stage2, q_u_tap_state_0,
       q_u_tap_state_1;

  sg13g2_slgcp_1 u_first_gate (.CLK(clk_a), .GATE(enable[0]), .SCE(test_scan_en), .GCLK(gclk_0));
  sg13g2_slgcp_1 u_second_gate (.CLK(clk_a), .GATE(enable[1]), .SCE(test_scan_en), .GCLK(gclk_1));
  sg13g2_buf_1 u_clk_b_buffer (.A(clk_b), .X(clk_b_buf));
  sg13g2_tiehi u_high (.L_HI(high));

  sg13g2_sdfrbpq_1 \root[0] (.CLK(clk_a), .D(din), .RESET_B(rst_n), .Q(q_root_0));
  sg13g2_sdfrbpq_1 \root[1] (.CLK(clk_a), .D(q_root_0), .RESET_B(rst_n), .Q(q_root_1));
  sg13g2_sdfrbpq_1 \root[2] (.CLK(clk_a), .D(q_root_1), .RESET_B(rst_n), .Q(q_root_2));
  sg13g2_sdfrbpq_1 \root[3] (.CLK(clk_a), .D(q_root_2), .RESET_B(rst_n), .Q(q_root_3));
  sg13g2_sdfrbpq_1 \root[4] (.CLK(clk_a), .D(q_root_3), .RESET_B(rst_n), .Q(q_root_4));
  sg13g2_sdfrbpq_1 \root[5] (.CLK(clk_a), .D(q_root_4), .RESET_B(rst_n), .Q(q_root_5));
  sg13g2_sdfrbpq_1 \root[6] (.CLK(clk_a), .D(q_root_5), .RESET_B(rst_n), .Q(q_root_6));
  sg13g2_sdfrbpq_1 \root[7] (.CLK(clk_a), .D(q_root_6), .RESET_B(rst_n), .Q(q_root_7));
  sg13g2_sdfrbpq_1 \u_first.data[0] (.CLK(gclk_0), .D(q_root_7), .RESET_B(rst_n), .Q(q_u_first_data_0));
  sg13g2_sdfrbpq_1 \u_first.data[1] (.CLK(gclk_0), .D(q_u_first_data_0), .RESET_B(rst_n), .Q(q_u_first_data_1));
  sg13g2_sdfrbpq_1 \u_first.data[2] (.CLK(gclk_0), .D(q_u_first_data_1), .RESET_B(rst_n), .Q(q_u_first_data_2));
  sg13g2_sdfrbpq_1 \u_first.data[3] (.CLK(gclk_0), .D(q_u_first_data_2), .RESET_B(rst_n), .Q(q_u_first_data_3));
  sg13g2_sdfrbpq_1 \u_first.data[4] (.CLK(gclk_0), .D(q_u_first_data_3), .RESET_B(rst_n), .Q(q_u_first_data_4));
  sg13g2_sdfrbpq_1 \u_first.data[5] (.CLK(gclk_0), .D(q_u_first_data_4), .RESET_B(rst_n), .Q(q_u_first_data_5));
  sg13g2_sdfrbpq_1 \u_first.data[6] (.CLK(gclk_0), .D(q_u_first_data_5), .RESET_B(rst_n), .Q(q_u_first_data_6));
  sg13g2_sdfrbpq_1 \u_first.data[7] (.CLK(gclk_0), .D(q_u_first_data_6), .RESET_B(rst_n), .Q(q_u_first_data_7));
  sg13g2_sdfrbpq_1 \u_second.data[0] (.CLK(gclk_1), .D(q_u_first_data_7), .RESET_B(rst_n), .Q(q_u_second_data_0));
  sg13g2_sdfrbpq_1 \u_second.data[1] (.CLK(gclk_1), .D(q_u_second_data_0), .RESET_B(rst_n), .Q(q_u_second_data_1));
  sg13g2_sdfrbpq_1 \u_second.data[2] (.CLK(gclk_1), .D(q_u_second_data_1), .RESET_B(rst_n), .Q(q_u_second_data_2));
  sg13g2_sdfrbpq_1 \u_second.data[3] (.CLK(gclk_1), .D(q_u_second_data_2), .RESET_B(rst_n), .Q(q_u_second_data_3));
  sg13g2_sdfrbpq_1 \u_second.data[4] (.CLK(gclk_1), .D(q_u_second_data_3), .RESET_B(rst_n), .Q(q_u_second_data_4));
  sg13g2_sdfrbpq_1 \u_second.data[5] (.CLK(gclk_1), .D(q_u_second_data_4), .RESET_B(rst_n), .Q(q_u_second_data_5));
  sg13g2_sdfrbpq_1 \u_second.data[6] (.CLK(gclk_1), .D(q_u_second_data_5), .RESET_B(rst_n), .Q(q_u_second_data_6));
  sg13g2_sdfrbpq_1 \u_second.data[7] (.CLK(gclk_1), .D(q_u_second_data_6), .RESET_B(rst_n), .Q(q_u_second_data_7));
  sg13g2_sdfrbpq_1 \u_link.data[0] (.CLK(clk_b_buf), .D(din), .RESET_B(rst_n), .Q(q_u_link_data_0));
  sg13g2_sdfrbpq_1 \u_link.data[1] (.CLK(clk_b_buf), .D(q_u_link_data_0), .RESET_B(rst_n), .Q(q_u_link_data_1));
  sg13g2_sdfrbpq_1 \u_link.data[2] (.CLK(clk_b_buf), .D(q_u_link_data_1), .RESET_B(rst_n), .Q(q_u_link_data_2));
  sg13g2_sdfrbpq_1 \u_link.data[3] (.CLK(clk_b_buf), .D(q_u_link_data_2), .RESET_B(rst_n), .Q(q_u_link_data_3));
  sg13g2_sdfrbpq_1 \u_link.data[4] (.CLK(clk_b_buf), .D(q_u_link_data_3), .RESET_B(rst_n), .Q(q_u_link_data_4));
  sg13g2_sdfrbpq_1 \u_link.data[5] (.CLK(clk_b_buf), .D(q_u_link_data_4), .RESET_B(rst_n), .Q(q_u_link_data_5));
  sg13g2_sdfrbpq_1 \u_link_sync.stage1 (.CLK(clk_a), .D(q_u_link_data_5), .RESET_B(rst_n), .Q(q_u_link_sync_stage1));
  sg13g2_sdfrbpq_1 \u_link_sync.q (.CLK(clk_a), .D(q_u_link_sync_stage1), .RESET_B(rst_n), .Q(q_u_link_sync_q));
  sg13g2_sdfrbpq_1 \u_link_reset.stage1 (.CLK(clk_b_buf), .D(high), .RESET_B(rst_n), .Q(q_u_link_reset_stage1));
  sg13g2_sdfrbpq_1 \u_link_reset.stage2 (.CLK(clk_b_buf), .D(q_u_link_reset_stage1), .RESET_B(rst_n), .Q(q_u_link_reset_stage2));
  sg13g2_sdfrbpq_1 \u_tap.state[0] (.CLK(tck), .D(din), .RESET_B(rst_n), .Q(q_u_tap_state_0));
  sg13g2_sdfrbpq_1 \u_tap.state[1] (.CLK(tck), .D(q_u_tap_state_0), .RESET_B(rst_n), .Q(q_u_tap_state_1));

  sg13g2_buf_1 u_dout (.A(q_u_second_data_7), .X(dout));
  sg13g2_tielo u_scan_out_tie_0 (.L_LO(scan_out[0]));
  sg13g2_tielo u_scan_out_tie_1 (.L_LO(scan_out[1]));
  sg13g2_tielo u_scan_out_tie_2 (.L_LO(scan_out[2]));
endmodule

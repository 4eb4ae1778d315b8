// Clock tree with a clocked spare flop

module pkda (clk_smp, clk_cfg, rst_smp_n, test_mode, din, dout);
  input clk_smp;
  input clk_cfg;
  input rst_smp_n;
  input test_mode;
  input din;
  output dout;
  wire clk_root, clk_trunk, clk_leaf, half_q, half_d, clk_half, q_q, q_d, clk_q, cfg_leaf;
  wire s0, s1, s2, h0, h1, q0, c0, sync0, rst_sync, one;
  wire [5:0] addr;
  wire [63:0] rdata;
  sg13g2_tiehi tie (.L_HI(one));

  // Sample clock trunk
  sg13g2_buf_8 clk_root_buf (.A(clk_smp), .X(clk_root));
  sg13g2_buf_8 clk_trunk_buf (.A(clk_root), .X(clk_trunk));
  sg13g2_buf_4 clk_leaf_buf (.A(clk_trunk), .X(clk_leaf));

  // Divider reset and dividers
  sg13g2_dfrbpq_1 \u_clocks.u_divider_reset_sync.first_stage_reg  (.CLK(clk_root), .D(one), .RESET_B(rst_smp_n), .Q(sync0));
  sg13g2_dfrbpq_1 \u_clocks.u_divider_reset_sync.second_stage_reg  (.CLK(clk_root), .D(sync0), .RESET_B(rst_smp_n), .Q(rst_sync));
  sg13g2_inv_1 half_inv (.A(half_q), .Y(half_d));
  sg13g2_dfrbpq_1 \u_clocks.half_divided_reg  (.CLK(clk_root), .D(half_d), .RESET_B(rst_sync), .Q(half_q));
  sg13g2_mux2_2 \u_clocks.u_half_mux.u_cell  (.A0(half_q), .A1(clk_smp), .S(test_mode), .X(clk_half));
  sg13g2_xor2_1 q_xor (.A(q_q), .B(half_q), .X(q_d));
  sg13g2_dfrbpq_1 \u_clocks.quarter_divided_reg  (.CLK(clk_root), .D(q_d), .RESET_B(rst_sync), .Q(q_q));
  sg13g2_mux2_2 \u_clocks.u_q_mux.u_cell  (.A0(q_q), .A1(clk_smp), .S(test_mode), .X(clk_q));

  // Registers of the three synchronous clocks
  sg13g2_dfrbpq_1 r_smp_0 (.CLK(clk_leaf), .D(din), .RESET_B(rst_smp_n), .Q(s0));
  sg13g2_dfrbpq_1 r_smp_1 (.CLK(clk_leaf), .D(h1), .RESET_B(rst_smp_n), .Q(s1));
  sg13g2_dfrbpq_1 r_smp_2 (.CLK(clk_leaf), .D(q0), .RESET_B(rst_smp_n), .Q(s2));
  sg13g2_dfrbpq_1 r_half_0 (.CLK(clk_half), .D(s0), .RESET_B(rst_smp_n), .Q(h0));
  sg13g2_dfrbpq_1 r_half_1 (.CLK(clk_half), .D(h0), .RESET_B(rst_smp_n), .Q(h1));
  sg13g2_dfrbpq_1 r_q_0 (.CLK(clk_q), .D(h1), .RESET_B(rst_smp_n), .Q(q0));

  // Register port clock
  wire cfg_muxed;
  sg13g2_mux2_2 \u_clocks.u_cfg_mux.u_cell  (.A0(clk_cfg), .A1(clk_smp), .S(test_mode), .X(cfg_muxed));
  sg13g2_buf_4 cfg_buf (.A(cfg_muxed), .X(cfg_leaf));
  sg13g2_dfrbpq_1 r_cfg_0 (.CLK(cfg_leaf), .D(s2), .RESET_B(rst_smp_n), .Q(c0));
  sg13g2_dfrbpq_1 r_cfg_1 (.CLK(cfg_leaf), .D(c0), .RESET_B(rst_smp_n), .Q(dout));

  // Memory on the half-rate clock
  assign addr = {s0, s1, s2, h0, h1, q0};
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(clk_half), .A_MEN(h0), .A_WEN(h1), .A_ADDR(addr), .A_DOUT(rdata));

  // Spare cluster
  // The spare flop takes its clock from the clk_smp leaf instead of its tie,
  // so it is a sink of that tree. Its other inputs and the spare gates are tied.
  wire spare_c00_low_0, spare_c00_low_1;
  sg13g2_tielo spare_c00_tie_0 (.L_LO(spare_c00_low_0));
  sg13g2_tielo spare_c00_tie_1 (.L_LO(spare_c00_low_1));
  sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_1 (.CLK(clk_leaf), .D(spare_c00_low_0), .SCD(spare_c00_low_0), .SCE(spare_c00_low_0), .RESET_B(spare_c00_low_0));
  sg13g2_nand2_1 spare_c00_nand2_1 (.A(spare_c00_low_1), .B(spare_c00_low_1));
  sg13g2_inv_1 spare_c00_inv_1 (.A(spare_c00_low_1));
endmodule

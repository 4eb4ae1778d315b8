// Power case with a clocked spare flop

// The netlist of the cut-short power case with a spare cluster added. The
// spare flop takes its clock from the clk_smp leaf instead of its tie, so it
// is a sink of that tree. Its other inputs and the spare gate are tied.

module pkda (clk_smp,
    clk_cfg,
    rst_smp_n,
    test_mode,
    data_in,
    data_out);
 input clk_smp;
 input clk_cfg;
 input rst_smp_n;
 input test_mode;
 input [1:0] data_in;
 output data_out;

 wire smp_root;
 wire smp_leaf;
 wire cfg_leaf;
 wire half_divided;
 wire half_root;
 wire half_leaf;
 wire half_gated;
 wire half_gated_leaf;
 wire quarter_divided;
 wire q_root;
 wire smp_gated;
 wire enable_mac;
 wire enable_fit;
 wire next_half;
 wire next_quarter;
 wire mac_sum;
 wire mac_carry;
 wire \u_correlator.u_lag_mac.sum[0] ;
 wire \u_correlator.u_lag_mac.sum[1] ;
 wire \u_analyzer.fit ;
 wire \u_analyzer.u_cordic.angle ;
 wire \u_regs.steer ;
 wire [15:0] delay_out;
 wire spare_c00_low_0;
 wire spare_c00_low_1;

 sg13g2_buf_4 clkbuf_0_clk_smp (.A(clk_smp),
    .X(smp_root));
 sg13g2_buf_2 clkbuf_leaf_0_clk_smp (.A(smp_root),
    .X(smp_leaf));
 sg13g2_buf_2 clkbuf_leaf_0_clk_cfg (.A(clk_cfg),
    .X(cfg_leaf));
 sg13g2_dfrbpq_1 \u_clocks.half_divided$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(next_half),
    .Q(half_divided),
    .CLK(smp_leaf));
 sg13g2_inv_1 _1_ (.A(half_divided),
    .Y(next_half));
 sg13g2_dfrbpq_1 \u_clocks.quarter_divided$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(next_quarter),
    .Q(quarter_divided),
    .CLK(smp_leaf));
 sg13g2_xor2_1 _2_ (.A(half_divided),
    .B(quarter_divided),
    .X(next_quarter));
 sg13g2_mux2_2 \u_clocks.u_half_mux.u_cell  (.A0(half_divided),
    .A1(smp_root),
    .S(test_mode),
    .X(half_root));
 sg13g2_mux2_2 \u_clocks.u_q_mux.u_cell  (.A0(quarter_divided),
    .A1(smp_root),
    .S(test_mode),
    .X(q_root));
 sg13g2_buf_4 clkbuf_leaf_0_half (.A(half_root),
    .X(half_leaf));
 sg13g2_slgcp_1 \u_correlator.u_lag_mac.u_clock_gate.u_cell  (.GATE(enable_mac),
    .SCE(test_mode),
    .CLK(half_leaf),
    .GCLK(half_gated));
 sg13g2_buf_2 clkbuf_leaf_1_half_gated (.A(half_gated),
    .X(half_gated_leaf));
 sg13g2_dfrbpq_1 \u_correlator.u_lag_mac.sum[0]$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(mac_sum),
    .Q(\u_correlator.u_lag_mac.sum[0] ),
    .CLK(half_gated_leaf));
 sg13g2_dfrbpq_1 \u_correlator.u_lag_mac.sum[1]$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(mac_carry),
    .Q(\u_correlator.u_lag_mac.sum[1] ),
    .CLK(half_gated));
 sg13g2_xor2_1 _3_ (.A(data_in[0]),
    .B(\u_correlator.u_lag_mac.sum[0] ),
    .X(mac_sum));
 sg13g2_and2_1 _4_ (.A(data_in[1]),
    .B(\u_correlator.u_lag_mac.sum[0] ),
    .X(mac_carry));
 sg13g2_dfrbpq_1 \u_correlator.u_lag_mac.busy$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(data_in[1]),
    .Q(enable_mac),
    .CLK(half_leaf));
 sg13g2_lgcp_1 \clockgate$u_analyzer.fit  (.GATE(enable_fit),
    .CLK(smp_root),
    .GCLK(smp_gated));
 sg13g2_dfrbpq_1 \u_analyzer.fit$_DFFE_PN0P_  (.RESET_B(rst_smp_n),
    .D(mac_sum),
    .Q(\u_analyzer.fit ),
    .CLK(smp_gated));
 sg13g2_dfrbpq_1 \u_analyzer.fit_enable$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(data_in[0]),
    .Q(enable_fit),
    .CLK(smp_leaf));
 sg13g2_dfrbpq_1 \u_analyzer.u_cordic.angle$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(\u_analyzer.fit ),
    .Q(\u_analyzer.u_cordic.angle ),
    .CLK(q_root));
 sg13g2_dfrbpq_1 \u_regs.steer$_DFF_PN0_  (.RESET_B(rst_smp_n),
    .D(\u_analyzer.u_cordic.angle ),
    .Q(\u_regs.steer ),
    .CLK(cfg_leaf));
 RM_IHPSG13_2P_256x16_c2_bm_bist \u_realtime.u_delay_line.u_memory.u_macro  (.A_CLK(smp_leaf),
    .B_CLK(half_leaf),
    .A_DIN({data_in[1],
    data_in[0],
    \u_regs.steer ,
    1'b0}),
    .B_DOUT(delay_out));
 sg13g2_buf_1 output1 (.A(delay_out[3]),
    .X(data_out));
 sg13g2_tielo spare_c00_tie_0 (.L_LO(spare_c00_low_0));
 sg13g2_tielo spare_c00_tie_1 (.L_LO(spare_c00_low_1));
 sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_1 (.CLK(smp_leaf),
    .RESET_B(spare_c00_low_0),
    .SCD(spare_c00_low_0),
    .D(spare_c00_low_0),
    .SCE(spare_c00_low_0));
 sg13g2_nand2_1 spare_c00_nand2_1 (.A(spare_c00_low_1),
    .B(spare_c00_low_1));
 sg13g2_inv_1 spare_c00_inv_1 (.A(spare_c00_low_1));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule

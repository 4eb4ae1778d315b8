// Divider with clk_q out of phase

// clk_q toggles while clk_half is high, so it rises where clk_half falls.
module pkda(clk_smp, rst_smp_n, adc_pu_data, adc_km_data, adc_turn, dac_data, clk_cfg, rst_cfg_n,
    cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, test_mode, scan_en,
    scan_in, scan_out);
  input clk_smp;
  input rst_smp_n;
  input [13:0] adc_pu_data;
  input [13:0] adc_km_data;
  input adc_turn;
  output [15:0] dac_data;
  input clk_cfg;
  input rst_cfg_n;
  input cfg_req;
  input cfg_we;
  input [7:0] cfg_addr;
  input [15:0] cfg_wdata;
  output cfg_ack;
  output [15:0] cfg_rdata;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire \u_clocks.half_divided ;
  wire \u_clocks.half_next ;
  wire \u_clocks.quarter_divided ;
  wire \u_clocks.quarter_next ;
  wire clk_half;
  wire clk_q;
  sg13g2_inv_1 \u_clocks.half_inverter  (.A(\u_clocks.half_divided ), .Y(\u_clocks.half_next ));
  sg13g2_dfrbpq_1 \u_clocks.half_divided$_DFF_PN0_  (.CLK(clk_smp), .D(\u_clocks.half_next ), .RESET_B(rst_smp_n), .Q(\u_clocks.half_divided ));
  sg13g2_xor2_1 \u_clocks.quarter_toggle  (.A(\u_clocks.quarter_divided ), .B(\u_clocks.half_divided ), .X(\u_clocks.quarter_next ));
  sg13g2_dfrbpq_1 \u_clocks.quarter_divided$_DFF_PN0_  (.CLK(clk_smp), .D(\u_clocks.quarter_next ), .RESET_B(rst_smp_n), .Q(\u_clocks.quarter_divided ));
  sg13g2_mux2_2 \u_clocks.u_half_mux.u_cell  (.A0(\u_clocks.half_divided ), .A1(clk_smp), .S(test_mode), .X(clk_half));
  sg13g2_mux2_2 \u_clocks.u_q_mux.u_cell  (.A0(\u_clocks.quarter_divided ), .A1(clk_smp), .S(test_mode), .X(clk_q));
  sg13g2_tielo \u_tie  (.L_LO(cfg_ack));
endmodule

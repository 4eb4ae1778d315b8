// Register port with an unreset acknowledge

// The acknowledge register has its reset tied off and holds its own output,
// so it stays unknown after reset.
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
  wire \u_bridge.tie_high ;
  wire tie_low;
  sg13g2_tiehi \u_bridge.tie  (.L_HI(\u_bridge.tie_high ));
  sg13g2_tielo \u_outputs.tie  (.L_LO(tie_low));
  assign dac_data = {16{tie_low}};
  assign scan_out = {8{tie_low}};
  assign cfg_rdata = {16{tie_low}};
  sg13g2_dfrbpq_1 \u_bridge.ack$_DFF_P_  (.CLK(clk_cfg), .D(cfg_ack), .RESET_B(\u_bridge.tie_high ), .Q(cfg_ack));
endmodule

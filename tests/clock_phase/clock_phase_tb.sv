// Divided clock phase testbench

`timescale 1ns / 1ps

module clock_phase_tb;

  localparam real SMP_HALF_PERIOD = 4.34;
  localparam real CFG_HALF_PERIOD = 20.0;

  // reset lengths in clk_smp periods, and where in the period each starts
  localparam int RESETS = 12;
  localparam real LENGTHS [RESETS] = '{1.0, 1.3, 2.0, 2.5, 3.0, 3.7, 4.0, 5.2, 7.9, 8.0, 13.4, 32.0};
  localparam real PHASES [RESETS] = '{0.3, 4.34, 7.9, 1.1, 6.0, 2.9, 4.0, 8.5, 0.1, 5.5, 3.3, 7.2};
  localparam int RUN_CYCLES [RESETS] = '{9, 14, 23, 18, 31, 10, 27, 16, 21, 12, 37, 25};

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic [13:0] adc_pu_data = '0;
  logic [13:0] adc_km_data = '0;
  logic        adc_turn = 1'b0;
  logic [15:0] dac_data;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic  [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic  [7:0] scan_in = '0;
  logic  [7:0] scan_out;

  pkda dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .adc_pu_data(adc_pu_data),
    .adc_km_data(adc_km_data),
    .adc_turn(adc_turn),
    .dac_data(dac_data),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Take the divided clocks at the output of their clock muxes
  // The netlist keeps the mux cells of the clock block under flattened names.
  wire clk_half;
  wire clk_q;
`ifdef NETLIST
  assign clk_half = dut.\u_clocks.u_half_mux.u_cell .X;
  assign clk_q = dut.\u_clocks.u_q_mux.u_cell .X;
`else
  assign clk_half = dut.u_clocks.u_half_mux.u_cell.X;
  assign clk_q = dut.u_clocks.u_q_mux.u_cell.X;
`endif

  always #(SMP_HALF_PERIOD) clk_smp = ~clk_smp;
  always #(CFG_HALF_PERIOD) clk_cfg = ~clk_cfg;

  int smp_edges = 0;
  realtime smp_edge_time = -1.0;
  realtime half_rise_time = -1.0;
  int half_rise_edge = -1;
  int q_rise_edge = -1;
  int first_half_edge = -1;
  int first_q_edge = -1;
  int half_rises = 0;
  int q_rises = 0;
  int failures = 0;
  bit checking = 1'b0;

  task automatic miss(string text);
    failures++;
    $error("clock_phase: MISS at %0.2f ns: %s", $realtime, text);
  endtask

  always @(posedge clk_smp) begin
    smp_edges++;
    smp_edge_time = $realtime;
  end

  // Check that each rise of clk_half falls on a clk_smp edge, two edges apart
  always @(posedge clk_half) begin
    if (checking) begin
      if ($realtime != smp_edge_time) begin
        miss("clk_half rose away from a clk_smp edge");
      end
      if (half_rise_edge >= 0 && smp_edges - half_rise_edge != 2) begin
        miss($sformatf("clk_half rose %0d clk_smp edges after its last rise", smp_edges - half_rise_edge));
      end
      if (first_half_edge < 0) begin
        first_half_edge = smp_edges;
      end
      half_rise_edge = smp_edges;
      half_rise_time = $realtime;
      half_rises++;
    end
  end

  // Check that each rise of clk_q falls on a clk_half rise, four edges apart
  always @(posedge clk_q) begin
    if (checking) begin
      if ($realtime != smp_edge_time) begin
        miss("clk_q rose away from a clk_smp edge");
      end
      if (q_rise_edge >= 0 && smp_edges - q_rise_edge != 4) begin
        miss($sformatf("clk_q rose %0d clk_smp edges after its last rise", smp_edges - q_rise_edge));
      end
      if (first_q_edge < 0) begin
        first_q_edge = smp_edges;
      end
      q_rise_edge = smp_edges;
      q_rises++;
    end
  end

  // Check on every clk_smp edge that a clk_q rise came with a clk_half rise
  always @(negedge clk_smp) begin
    if (checking) begin
      if ($isunknown({clk_half, clk_q})) begin
        miss("a divided clock is unknown");
      end
      if (q_rise_edge == smp_edges && half_rise_edge != smp_edges) begin
        miss("clk_q rose on a clk_smp edge where clk_half did not");
      end
    end
  end

  initial begin
    int reset;
    int release_edge;
    int total_checked;
    total_checked = 0;

    // Assert both resets before the first clock edge
    // A reset that is low from the start gives no falling edge, so the
    // registers would keep their start state until the first clock edge.
    #1;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(CFG_HALF_PERIOD * 8) rst_cfg_n = 1'b1;

    for (reset = 0; reset < RESETS; reset++) begin
      realtime offset;

      // Assert the reset at the chosen point of a clk_smp period
      @(posedge clk_smp);
      offset = PHASES[reset];
      #(offset) rst_smp_n = 1'b0;
      checking = 1'b0;
      #(LENGTHS[reset] * 2.0 * SMP_HALF_PERIOD);

      // Both divided clocks stay low in reset
      if (clk_half !== 1'b0 || clk_q !== 1'b0) begin
        miss($sformatf("reset %0d: divided clocks %b%b in reset", reset, clk_half, clk_q));
      end

      // Release and watch the first rises
      first_half_edge = -1;
      first_q_edge = -1;
      half_rise_edge = -1;
      q_rise_edge = -1;
      half_rises = 0;
      q_rises = 0;
      rst_smp_n = 1'b1;
      release_edge = smp_edges;
      checking = 1'b1;
      repeat (RUN_CYCLES[reset]) @(posedge clk_smp);
      #1;

      if (first_half_edge < 0 || first_q_edge < 0) begin
        miss($sformatf("reset %0d: the divided clocks did not start within %0d cycles", reset, RUN_CYCLES[reset]));
      end else if (first_half_edge != first_q_edge) begin
        miss($sformatf("reset %0d: clk_half first rose on clk_smp edge %0d, clk_q on edge %0d",
                       reset, first_half_edge, first_q_edge));
      end
      $display("clock_phase: reset %0d of %.1f periods at %.2f ns into a period, first rise %0d edges after release, %0d clk_half and %0d clk_q rises",
               reset, LENGTHS[reset], PHASES[reset],
               first_half_edge < 0 ? -1 : first_half_edge - release_edge,
               half_rises, q_rises);
      total_checked += half_rises + q_rises;
    end

    if (failures == 0) begin
      $display("clock_phase: PASS, %0d resets, %0d rises checked", RESETS, total_checked);
    end else begin
      $display("clock_phase: FAIL, %0d misses", failures);
    end
    $finish;
  end

endmodule

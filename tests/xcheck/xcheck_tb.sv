// Unknown output check after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real SMP_HALF_PERIOD = 4.34;
  localparam real CFG_HALF_PERIOD = 20.0;
  localparam int SMP_RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 4096;
  localparam int ACK_TIMEOUT_CYCLES = 200;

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

  always #(SMP_HALF_PERIOD) clk_smp = ~clk_smp;
  always #(CFG_HALF_PERIOD) clk_cfg = ~clk_cfg;

  bit checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;
  int checks = 0;
  int reads = 0;
  bit port_stuck = 1'b0;

  task automatic report_unknown(string name, logic [15:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("xcheck: MISS at %0.2f ns: %s is %b", $realtime, name, value);
    end
  endtask

  // Feed known samples and a turn marker every 256 samples
  always @(negedge clk_smp) begin
    sample_count++;
    adc_pu_data <= 14'(sample_count * 37);
    adc_km_data <= 14'(sample_count * 91 + 5);
    adc_turn <= (sample_count % 256) == 0;
  end

  // Check the sample clock outputs
  always @(negedge clk_smp) begin
    if (checking) begin
      checks++;
      if ($isunknown(dac_data)) begin
        report_unknown("dac_data", dac_data);
      end
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", 16'(scan_out));
      end
    end
  end

  // Check the register port outputs
  always @(negedge clk_cfg) begin
    if (checking) begin
      checks++;
      if ($isunknown(cfg_ack)) begin
        report_unknown("cfg_ack", 16'(cfg_ack));
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        report_unknown($sformatf("cfg_rdata of address 0x%02h", cfg_addr), cfg_rdata);
      end
    end
  end

  // Make one four-phase access
  task automatic access(bit write, logic [7:0] address, logic [15:0] data);
    int waited;
    if (port_stuck) begin
      return;
    end
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        $error("xcheck: MISS: no acknowledge for address 0x%02h", address);
        unknown_count++;
        port_stuck = 1'b1;
        break;
      end
    end
    if (port_stuck) begin
      return;
    end
    reads += !write;
    if (!write && address == 8'h00) begin
      $display("xcheck: ID reads 0x%04h", cfg_rdata);
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        $error("xcheck: MISS: the acknowledge for address 0x%02h did not fall", address);
        unknown_count++;
        port_stuck = 1'b1;
        break;
      end
    end
  endtask

  initial begin
    logic [7:0] addresses [$];
    addresses = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C,
                  8'h10, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C,
                  8'h1D, 8'h20, 8'h21, 8'h3F};

    // Assert both resets, with a falling edge, and release them
    #1;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        repeat (SMP_RESET_CYCLES) @(posedge clk_smp);
        #(SMP_HALF_PERIOD / 2) rst_smp_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #(CFG_HALF_PERIOD / 2) rst_cfg_n = 1'b1;
      end
    join
    $display("xcheck: resets released at %0.2f ns", $realtime);
    checking = 1'b1;

    // Read every register, write two settings, and read them back
    foreach (addresses[i]) begin
      access(1'b0, addresses[i], 16'h0000);
    end
    access(1'b1, 8'h08, 16'h0003);
    access(1'b1, 8'h0B, 16'h0040);
    access(1'b0, 8'h08, 16'h0000);
    access(1'b0, 8'h0B, 16'h0000);

    // Let the sample path run on
    repeat (CHECK_CYCLES) @(posedge clk_smp);

    $display("xcheck: %0d output checks, %0d register reads, %0d unknown", checks, reads, unknown_count);
    if (unknown_count == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

endmodule

// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and inversions of the netlist under test
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int SPARE_CYCLES = 64;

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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // Shift clock, 50 ns
  always #25 clk_smp = ~clk_smp;

  int longest;
  int cycles;
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Count the bits that disagree at a given delay, unknown ones included
  function automatic int disagreements(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failures;

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      lfsr[chain] = 16'hACE1 + 16'(chain * 7919);
    end
    cycles = longest + SPARE_CYCLES;
    $display("scan_shift: shifting %0d cycles at 50 ns, longest chain %0d flops", cycles, longest);

    // Drive a new bit after each falling edge and read the outputs before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_smp);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Compare each chain at its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int compared;
      wrong = disagreements(chain, LENGTH[chain], INVERTED[chain]);
      compared = cycles - LENGTH[chain];
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong",
               chain, LENGTH[chain], compared, wrong);
      if (wrong != 0) begin
        failures++;

        // Name the delay that the output shows instead
        for (int delay = 0; delay <= longest; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (disagreements(chain, delay, bit'(inverted)) == 0) begin
              $display("scan_shift: chain %0d shifts like %0d flops%s", chain, delay,
                       inverted ? ", inverted" : "");
            end
          end
        end
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d chains wrong", failures);
    end
    $finish;
  end

endmodule

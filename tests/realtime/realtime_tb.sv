// Real-time path unit testbench

`timescale 1ns / 1ps

`define DELAY_MACRO dut.u_delay_line.u_delay_mem.u_macro
`define COEF_CLOCK dut.u_interp.clk_coef

module realtime_tb;

  localparam real HALF_PERIOD = 4.34;
  localparam int RESET_EDGES = 8;
  localparam int HOLD_EDGES = 16;
  localparam int LATENCY = 10;
  localparam logic [11:0] DELAY_MAX = 12'hFEF;
  localparam int HISTORY = 1024;
  localparam int REPORTED_MISSES = 10;
  localparam int READ_EDGES = 2048;
  localparam real READ_SHARE_TOLERANCE = 0.01;
  localparam int RANDOM_EDGES = 1000000;
  localparam int TARGET_CHANGE_ODDS = 700;

  // Coarse delays after the falling steps of the step case, in rising order
  localparam int FALL_COARSE [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 15, 16, 63, 64, 127, 128, 200, 253};

  // Coefficient sets of the Real-time path chapter, tap 0 first
  localparam int COEF [16][8] = '{
    '{0, 0, 0, 16384, 0, 0, 0, 0},
    '{-71, 262, -816, 16277, 959, -302, 86, -11},
    '{-126, 479, -1483, 15943, 2049, -635, 184, -27},
    '{-166, 646, -1998, 15392, 3252, -989, 293, -46},
    '{-190, 764, -2363, 14638, 4547, -1349, 406, -69},
    '{-200, 834, -2585, 13701, 5908, -1700, 520, -94},
    '{-199, 860, -2675, 12611, 7305, -2024, 627, -121},
    '{-188, 845, -2646, 11392, 8707, -2302, 722, -146},
    '{-170, 797, -2516, 10081, 10081, -2516, 797, -170},
    '{-146, 722, -2302, 8707, 11392, -2646, 845, -188},
    '{-121, 627, -2024, 7305, 12611, -2675, 860, -199},
    '{-94, 520, -1700, 5908, 13701, -2585, 834, -200},
    '{-69, 406, -1349, 4547, 14638, -2363, 764, -190},
    '{-46, 293, -989, 3252, 15392, -1998, 646, -166},
    '{-27, 184, -635, 2049, 15943, -1483, 479, -126},
    '{-11, 86, -302, 959, 16277, -816, 262, -71}
  };

  logic        clk_smp = 1'b0;
  logic        rst_n = 1'b1;
  logic [13:0] adc_pu_data = '0;
  logic [13:0] adc_km_data = '0;
  logic        adc_turn = 1'b0;
  logic [15:0] dac_data;
  logic [11:0] delay_target = '0;
  logic [11:0] delay_now;
  logic        slew_done;
  logic [13:0] pu_sample;
  logic [13:0] km_sample;
  logic  [7:0] turn_position;
  logic [15:0] marker_errors;
  logic        clear_counts = 1'b0;
  logic        scan_en = 1'b0;

  pkda_realtime dut (
    .clk_smp(clk_smp),
    .rst_n(rst_n),
    .adc_pu_data(adc_pu_data),
    .adc_km_data(adc_km_data),
    .adc_turn(adc_turn),
    .dac_data(dac_data),
    .delay_target(delay_target),
    .delay_now(delay_now),
    .slew_done(slew_done),
    .pu_sample(pu_sample),
    .km_sample(km_sample),
    .turn_position(turn_position),
    .marker_errors(marker_errors),
    .clear_counts(clear_counts),
    .scan_en(scan_en)
  );

  always #(HALF_PERIOD) clk_smp = ~clk_smp;

  // Model state, indexed by the edge count since the reset release
  int          edge_count = 0;
  int          next_edge = 0;
  int          samples [HISTORY];
  logic [11:0] delays [HISTORY];
  logic [11:0] target_held = '0;

  // Results
  int          checks = 0;
  int          outputs = 0;
  int          misses = 0;
  int          wrong_outputs = 0;
  int          case_outputs = 0;
  int          case_misses = 0;
  int          case_wrong_outputs = 0;
  int          last_write_edge = -1;
  bit          reset_seen = 1'b0;

  // Step classes: [coarse class][parity of m]
  // Coarse classes of a falling step are c = 0, 1, 2, 3 and 4 or more.
  int          falls [5][2] = '{default: 0};
  int          falls_then_rises [5][2] = '{default: 0};
  int          rises [2] = '{default: 0};

  // Read count of port B
  bit          counting = 1'b0;
  int          counted_edges = 0;
  int          counted_reads = 0;

  // Edge count of the coefficient registers' clock
  bit          coef_counting = 1'b0;
  int          coef_edges = 0;

  // Report the first misses of each case, outputs and other checks apart
  function automatic void miss(string text, bit wrong_output = 1'b0);
    int reported;
    misses++;
    case_misses++;
    if (wrong_output) begin
      wrong_outputs++;
      case_wrong_outputs++;
    end
    reported = wrong_output ? case_wrong_outputs : case_misses - case_wrong_outputs;
    if (reported <= REPORTED_MISSES) begin
      $error("realtime: MISS %s", text);
    end
  endfunction

  function automatic logic [11:0] clamp(logic [11:0] target);
    return target > DELAY_MAX ? DELAY_MAX : target;
  endfunction

  function automatic logic [11:0] slew(logic [11:0] delay, logic [11:0] target);
    if (delay < target) begin
      return delay + 12'd1;
    end else if (delay > target) begin
      return delay - 12'd1;
    end
    return delay;
  endfunction

  function automatic int sample_at(int index);
    return samples[index % HISTORY];
  endfunction

  function automatic logic [11:0] delay_at(int index);
    return delays[index % HISTORY];
  endfunction

  // Form the output after edge e from the sample and delay history
  function automatic logic [15:0] expected_dac(int e);
    logic [11:0] delay;
    int coarse;
    int phase;
    longint sum;
    if (e <= HOLD_EDGES) begin
      return '0;
    end
    delay = delay_at(e - LATENCY);
    coarse = int'(delay[11:4]);
    phase = int'(delay[3:0]);
    sum = 0;
    for (int k = 0; k < 8; k++) begin
      if (e - LATENCY - coarse - k < 0) begin
        $fatal(1, "realtime: window of edge %0d reaches before the reset", e);
      end
      sum += longint'(COEF[phase][k]) * longint'(sample_at(e - LATENCY - coarse - k));
    end
    sum = (sum + 2048) >>> 12;
    if (sum > 32767) begin
      sum = 32767;
    end else if (sum < -32768) begin
      sum = -32768;
    end
    return 16'(sum);
  endfunction

  // Delay in force after the coming edge
  function automatic logic [11:0] coming_delay();
    return slew(delay_at(edge_count), target_held);
  endfunction

  // Sort a coarse step at edge e into its class
  function automatic void count_steps(int e);
    logic [11:0] older;
    logic [11:0] newer;
    logic [11:0] earlier;
    int coarse;
    int parity;
    if (e < 2) begin
      return;
    end
    older = delay_at(e - 1);
    newer = delay_at(e);
    coarse = int'(newer[11:4]);
    parity = (e - coarse) & 1;
    earlier = e >= 3 ? delay_at(e - 2) : '0;
    if (newer[11:4] < older[11:4]) begin
      falls[coarse < 4 ? coarse : 4][parity]++;
    end else if (newer[11:4] > older[11:4]) begin
      rises[parity]++;
      if (e >= 3 && earlier[11:4] > older[11:4]) begin
        coarse = int'(older[11:4]);
        falls_then_rises[coarse < 4 ? coarse : 4][(e - 1 - coarse) & 1]++;
      end
    end
  endfunction

  // Run one edge, then check every output after it
  task automatic step();
    logic [15:0] expected;
    logic        done_expected;
    @(posedge clk_smp);
    if (rst_n === 1'b1) begin
      edge_count++;
      samples[edge_count % HISTORY] = int'($signed(adc_pu_data));
      delays[edge_count % HISTORY] = slew(delay_at(edge_count - 1), target_held);
      done_expected = delay_at(edge_count) == target_held;
      @(negedge clk_smp);

      // check the delay, the input register and the output
      checks += 4;
      if (delay_now !== delay_at(edge_count)) begin
        miss($sformatf("edge %0d: delay_now is %h, expected %h", edge_count, delay_now, delay_at(edge_count)));
      end
      if (slew_done !== done_expected) begin
        miss($sformatf("edge %0d: slew_done is %b, expected %b", edge_count, slew_done, done_expected));
      end
      if (pu_sample !== 14'(sample_at(edge_count))) begin
        miss($sformatf("edge %0d: pu_sample is %h, expected %h", edge_count, pu_sample, 14'(sample_at(edge_count))));
      end
      expected = expected_dac(edge_count);
      outputs++;
      case_outputs++;
      if (dac_data !== expected) begin
        miss($sformatf("edge %0d: dac_data is %h, expected %h (D %h after edge %0d)", edge_count, dac_data,
          expected, delay_at(edge_count - LATENCY), edge_count - LATENCY), 1'b1);
      end

      // check that port A wrote at this edge if it is even
      checks++;
      if (edge_count % 2 == 0 && last_write_edge != edge_count) begin
        miss($sformatf("edge %0d: port A made no write", edge_count));
      end

      count_steps(edge_count);
      if (counting) begin
        counted_edges++;
      end
      target_held = clamp(delay_target);
      next_edge = edge_count + 1;
    end else begin
      @(negedge clk_smp);

      // check the outputs in reset
      checks++;
      if (dac_data !== '0 || delay_now !== '0 || slew_done !== 1'b1) begin
        miss($sformatf("in reset: dac_data %h, delay_now %h, slew_done %b", dac_data, delay_now, slew_done));
      end
    end
    adc_pu_data = 14'($urandom);
    adc_km_data = 14'($urandom);
  endtask

  task automatic run(int edges);
    repeat (edges) begin
      step();
    end
  endtask

  // Reset the unit with the target that it takes at edge 1
  // The reset falls with an edge, so that registers behind a shut clock gate
  // clear in simulation as well.
  task automatic reset_unit(logic [11:0] first_target);
    if (!reset_seen) begin
      #1;
    end
    rst_n = 1'b0;
    reset_seen = 1'b1;
    next_edge = 0;
    delay_target = first_target;
    repeat (RESET_EDGES) begin
      step();
    end
    edge_count = 0;
    samples[0] = 0;
    delays[0] = '0;
    target_held = '0;
    last_write_edge = -1;
    rst_n = 1'b1;
    next_edge = 1;
  endtask

  task automatic start_case(string name);
    case_outputs = 0;
    case_misses = 0;
    case_wrong_outputs = 0;
    $display("realtime: case %s", name);
  endtask

  task automatic end_case(string name);
    $display("realtime: case %s: %0d outputs checked, %0d wrong, %0d other checks failed", name, case_outputs,
      case_wrong_outputs, case_misses - case_wrong_outputs);
  endtask

  // Slew to a target and wait until the delay holds it
  task automatic slew_to(logic [11:0] target);
    delay_target = target;
    step();
    while (delay_at(edge_count) != clamp(target)) begin
      step();
    end
  endtask

  // Falling step to coarse delay c, then a rising step one edge later
  // The slew comes down from phase 4 above the step. The target turns back
  // up before the edge that makes the falling step, so the next edge rises
  // again. parity chooses the parity of the step's newest sample m.
  task automatic fall_and_rise(int coarse, int parity);
    logic [11:0] above;
    logic [11:0] below;
    above = 12'(16 * (coarse + 1) + 4);
    below = 12'(16 * coarse + 15);
    slew_to(above);
    run(2);

    // lower the target at edge s, so that the falling step comes at s + 5
    if (((edge_count + 1 + 5 - coarse) & 1) != parity) begin
      step();
    end
    delay_target = below;
    while (coming_delay() != below) begin
      step();
    end
    delay_target = above;
    step();
    if (delay_at(edge_count) != below) begin
      $fatal(1, "realtime: falling step to c = %0d did not come", coarse);
    end
    $display("realtime: falling step to c = %0d at edge %0d (m = %0d), rising step at edge %0d", coarse, edge_count,
      edge_count - coarse, edge_count + 1);
    run(LATENCY + 24);
  endtask

  // Count port B reads over a steady run
  task automatic measure_reads(string name);
    real share;
    counted_edges = 0;
    counted_reads = 0;
    counting = 1'b1;
    run(READ_EDGES);
    counting = 1'b0;
    share = real'(counted_reads) / real'(counted_edges);
    checks++;
    $display("realtime: %s: port B read at %0d of %0d edges (%0.3f)", name, counted_reads, counted_edges, share);
    if (share < 0.5 - READ_SHARE_TOLERANCE || share > 0.5 + READ_SHARE_TOLERANCE) begin
      miss($sformatf("%s: port B read at %0.3f of the edges, expected 0.5", name, share));
    end
  endtask

  // Count the coefficient clock's edges over a run
  // The set can differ only at the edge after a phase change, so the gate
  // passes exactly those edges, and every edge while the shift enable is high.
  task automatic count_coef_edges(string name, int edges, int expected);
    coef_edges = 0;
    coef_counting = 1'b1;
    run(edges);
    coef_counting = 1'b0;
    checks++;
    $display("realtime: %s: coefficient clock at %0d of %0d edges", name, coef_edges, edges);
    if (coef_edges != expected) begin
      miss($sformatf("%s: coefficient clock at %0d edges, expected %0d", name, coef_edges, expected));
    end
  endtask

  // Check the memory ports at each of the macro's clock edges
  always @(posedge `DELAY_MACRO.A_CLK) begin
    if (reset_seen && rst_n !== 1'b1) begin
      if (`DELAY_MACRO.A_MEN !== 1'b0 || `DELAY_MACRO.A_WEN !== 1'b0) begin
        miss($sformatf("port A enabled in reset at %0.2f ns", $realtime));
      end
    end else if (reset_seen) begin
      if ($isunknown({`DELAY_MACRO.A_MEN, `DELAY_MACRO.A_WEN, `DELAY_MACRO.A_REN})) begin
        miss($sformatf("edge %0d: port A enables unknown", next_edge));
      end else if (`DELAY_MACRO.A_REN !== 1'b0 || `DELAY_MACRO.A_MEN !== `DELAY_MACRO.A_WEN) begin
        miss($sformatf("edge %0d: port A enables are not those of a write", next_edge));
      end else if (`DELAY_MACRO.A_WEN === 1'b1) begin
        if (next_edge % 2 != 0 || `DELAY_MACRO.A_ADDR !== 8'((next_edge - 2) / 2)) begin
          miss($sformatf("edge %0d: port A wrote word %0d", next_edge, `DELAY_MACRO.A_ADDR));
        end
        last_write_edge = next_edge;
      end
    end
  end

  always @(posedge `DELAY_MACRO.B_CLK) begin
    if (reset_seen && rst_n !== 1'b1) begin
      if (`DELAY_MACRO.B_MEN !== 1'b0 || `DELAY_MACRO.B_REN !== 1'b0) begin
        miss($sformatf("port B enabled in reset at %0.2f ns", $realtime));
      end
    end else if (reset_seen) begin
      if ($isunknown({`DELAY_MACRO.B_MEN, `DELAY_MACRO.B_WEN, `DELAY_MACRO.B_REN})) begin
        miss($sformatf("edge %0d: port B enables unknown", next_edge));
      end else if (`DELAY_MACRO.B_WEN !== 1'b0 || `DELAY_MACRO.B_MEN !== `DELAY_MACRO.B_REN) begin
        miss($sformatf("edge %0d: port B enables are not those of a read", next_edge));
      end else if (`DELAY_MACRO.B_REN === 1'b1 && counting) begin
        counted_reads++;
      end
    end
  end

  initial begin
    int change;
    int random_edges;

    // take the length of the random run from +random_edges=N
    if (!$value$plusargs("random_edges=%d", random_edges)) begin
      random_edges = RANDOM_EDGES;
    end

    // Start from an unknown state with a phase that weights tap 7
    start_case("start");
    reset_unit(12'h006);
    run(300);
    measure_reads("reads at D = 0x006");
    end_case("start");

    // Take falling steps, each followed by a rising step
    start_case("falling steps");
    foreach (FALL_COARSE[i]) begin
      fall_and_rise(FALL_COARSE[i], 0);
      fall_and_rise(FALL_COARSE[i], 1);
    end
    end_case("falling steps");

    // Reset in mid-traffic, which leaves old samples in the memory
    start_case("reset in mid-traffic");
    reset_unit(12'h006);
    run(300);
    end_case("reset in mid-traffic");

    // Rise from 0 to 0x40, then hold D at 0x35
    start_case("rising slew");
    slew_to(12'h000);
    run(40);
    slew_to(12'h040);
    run(40);
    slew_to(12'h035);
    run(40);
    measure_reads("reads at D = 0x035");
    end_case("rising slew");

    // Move the target at random over the whole range
    start_case("random");
    for (int e = 0; e < random_edges; e++) begin
      if ($urandom_range(TARGET_CHANGE_ODDS - 1) == 0) begin
        change = $urandom_range(6);
        case (change)
          0: delay_target = 12'hFFF;
          1: delay_target = '0;
          2: delay_target = 12'($urandom_range(40));
          3: delay_target = 12'($urandom);
          4: delay_target = delay_at(edge_count) + 12'($urandom_range(3)) - 12'd1;
          5: delay_target = 12'($urandom_range(4095, 4000));
          default: delay_target = delay_at(edge_count) - 12'($urandom_range(40));
        endcase
      end
      step();
      if (e % 100000 == 99999) begin
        $display("realtime: random, %0d edges, D %h", e + 1, delay_at(edge_count));
      end
    end
    end_case("random");

    // Start at D = 0, slew by 19 sixteenths, then hold with the shift enable
    // high and low
    start_case("coefficient gate");
    reset_unit(12'h000);
    count_coef_edges("first edges at D = 0x000", 300, 1);
    delay_target = 12'h013;
    count_coef_edges("slew to D = 0x013", 40, 19);
    count_coef_edges("D held at 0x013", 300, 0);
    scan_en = 1'b1;
    count_coef_edges("shift enable high at D = 0x013", 64, 64);
    scan_en = 1'b0;
    count_coef_edges("shift enable low at D = 0x013", 64, 0);
    end_case("coefficient gate");

    // Check that every class of step was taken
    for (int coarse = 0; coarse < 5; coarse++) begin
      for (int parity = 0; parity < 2; parity++) begin
        $display("realtime: falling steps to c %s%0d with m %s: %0d, followed by a rising step: %0d",
          coarse == 4 ? ">= " : "= ", coarse, parity ? "odd" : "even", falls[coarse][parity],
          falls_then_rises[coarse][parity]);
        checks++;
        if (falls_then_rises[coarse][parity] == 0) begin
          miss($sformatf("no falling step to c class %0d with parity %0d followed by a rising step", coarse,
            parity));
        end
      end
    end
    $display("realtime: rising steps with m even: %0d, with m odd: %0d", rises[0], rises[1]);
    checks += 2;
    if (rises[0] == 0 || rises[1] == 0) begin
      miss("rising steps missing at one parity of m");
    end

    if (misses == 0) begin
      $display("realtime: PASS, %0d outputs and %0d other checks", outputs, checks - outputs);
    end else begin
      $display("realtime: FAIL, %0d of %0d outputs wrong, %0d of %0d other checks failed", wrong_outputs, outputs,
        misses - wrong_outputs, checks - outputs);
      $fatal(1, "realtime: failed checks");
    end
    $finish;
  end

  // Count the coefficient clock's edges
  // It is declared after the initial block, so that the initial block keeps
  // its random seed and the random case its targets.
  always @(posedge `COEF_CLOCK) begin
    if (coef_counting) begin
      coef_edges++;
    end
  end

endmodule

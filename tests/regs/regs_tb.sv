// Register port unit testbench

`timescale 1ns / 1ps

`define REGS dut.u_regs
`define PICKUP_SNAPSHOT dut.u_correlator.u_snapshot.u_pu_buf.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

module regs_tb;

  localparam real CFG_PERIOD = 40.0;
  localparam real INPUT_DELAY = 1.0;
  localparam real MONITOR_DELAY = 0.5;
  localparam real TOLERANCE = 0.001;
  localparam int START_RESET_CFG_EDGES = 16;
  localparam int IDLE_CFG_EDGES = 6;
  localparam int NEXT_TRANSFER_EDGES = 5;
  localparam int ACK_LIMIT = 60;
  localparam int PHASE_BINS = 4;
  localparam int EDGES_BEYOND = 4;
  localparam int LAST_RESET_EDGE = 80;
  localparam int REPORTED_MISSES = 20;

  // First clk_cfg edge, chosen so that no clk_cfg edge meets a clk_smp edge
  // or a reset change at either period. Edges that meet in one time step
  // would leave the order of the two events to the simulator.
  localparam real CFG_START = 11.117;

  // Registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h03;
  localparam logic [7:0] ADDR_TARGET_LAG = 8'h07;
  localparam logic [7:0] ADDR_MEM_SELECT = 8'h20;
  localparam logic [7:0] ADDR_MEM_ADDR = 8'h21;
  localparam logic [7:0] ADDR_MEM_DATA = 8'h22;
  localparam logic [15:0] BLOCK_ID = 16'h504B;
  localparam logic [15:0] LAG_BEFORE = 16'h0123;
  localparam logic [15:0] LAG_WRITE = 16'hFA5C;
  localparam logic [15:0] LAG_WRITTEN = 16'h0A5C;
  localparam logic [15:0] COMMAND_BOTH = 16'h0003;
  localparam logic [15:0] PIECE_BEFORE = 16'h0155;

  // Access kinds and outcome classes
  localparam int KINDS = 4;
  localparam int KIND_WRITE = 0;
  localparam int KIND_COMMAND = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WINDOW = 3;
  localparam string KIND_NAMES [KINDS] = '{"TARGET_LAG write", "COMMAND write", "TARGET_LAG read",
    "MEM_DATA read"};
  localparam string KIND_SHORT [KINDS] = '{"write", "command", "read", "window read"};

  localparam int CLASSES = 3;
  localparam int BEFORE_ACCESS = 0;
  localparam int RUNS_TWICE = 1;
  localparam int ACK_TAKEN = 2;

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic  [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic [15:0] dac_data;
  logic  [7:0] scan_out;

  pkda dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .adc_pu_data(14'd0),
    .adc_km_data(14'd0),
    .adc_turn(1'b0),
    .dac_data(dac_data),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Periods of the run
  real smp_period = 8.68;
  real q_period = 4.0 * 8.68;
  int  reset_edges = 20;

  initial begin
    if ($value$plusargs("period_ns=%f", smp_period)) begin
      q_period = 4.0 * smp_period;
    end
    void'($value$plusargs("reset_edges=%d", reset_edges));
    forever begin
      #(smp_period / 2.0) clk_smp = ~clk_smp;
    end
  end

  initial begin
    #(CFG_START) clk_cfg = 1'b1;
    forever begin
      #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
    end
  end

  // Edge times
  realtime smp_edge = -1.0;
  realtime q_edge = -1.0;
  realtime cfg_edge = -1.0;
  realtime reset_change = -1.0;

  always @(posedge clk_smp) begin
    smp_edge = $realtime;
  end

  always @(posedge dut.clk_q) begin
    q_edge = $realtime;
  end

  // Results
  int          checks = 0;
  int          misses = 0;
  string       first_miss = "";
  int          cases [KINDS];
  int          class_cases [KINDS][CLASSES];
  int          transfers = 0;
  realtime     twice_latest = -1.0;
  realtime     taken_earliest = -1.0;
  realtime     ack_in_reset_latest = -1.0;

  // Events of the open transfer
  bit          transfer_open = 1'b0;
  realtime     executions [$];
  realtime     ack_rises [$];
  int          clear_counts_pulses = 0;
  int          clear_banks_pulses = 0;

  // Port monitor state
  logic        last_ack = 1'b0;
  realtime     last_ack_time = -1000.0;
  logic [15:0] last_rdata = '0;
  bit          port_checked = 1'b0;

  function automatic void miss(string text);
    misses++;
    if (misses == 1) begin
      first_miss = text;
    end
    if (misses <= REPORTED_MISSES) begin
      $error("regs_unit: MISS %s", text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      miss(text);
    end
  endfunction

  function automatic bit same_time(realtime a, realtime b);
    return a - b < TOLERANCE && b - a < TOLERANCE;
  endfunction

  // Time from t to the next clk_q edge, in (0, T_q], with clk_q running
  function automatic realtime phase_to_q(realtime t);
    realtime since;
    since = t - q_edge;
    since = since - q_period * $floor(since / q_period);
    return q_period - since;
  endfunction

  // First clk_cfg edge after t
  function automatic realtime cfg_edge_after(realtime t);
    return CFG_START + CFG_PERIOD * ($floor((t - CFG_START) / CFG_PERIOD) + 1.0);
  endfunction

  // clk_cfg edges from C0 to cfg_ack of a register access (Port timing)
  function automatic int ack_edges(realtime psi);
    return 3 + int'($floor((psi + 4.0 * q_period) / CFG_PERIOD));
  endfunction

  function automatic logic [15:0] piece(int address);
    logic [13:0] sample;
    sample = 14'(address * 1237 + 5011);
    return {{2{sample[13]}}, sample};
  endfunction

  // Record the register file's answers and the COMMAND pulses
  always @(posedge `REGS.access_done) begin
    if (transfer_open) begin
      executions.push_back($realtime);
    end
  end

  always @(posedge dut.clear_counts) begin
    if (transfer_open) begin
      clear_counts_pulses++;
    end
  end

  always @(posedge dut.clear_banks) begin
    if (transfer_open) begin
      clear_banks_pulses++;
    end
  end

  // Check the handshake at every clk_cfg edge
  always @(posedge clk_cfg) begin
    cfg_edge = $realtime;
    if (same_time(cfg_edge, smp_edge) || same_time(cfg_edge, reset_change)) begin
      miss($sformatf("clk_cfg edge at %0.3f ns meets a clk_smp edge or a reset change", cfg_edge));
    end
    #(MONITOR_DELAY);
    if (port_checked) begin
      checks += 4;
      if ($isunknown({cfg_ack, cfg_rdata})) begin
        miss($sformatf("cfg_ack or cfg_rdata unknown at %0.3f ns", cfg_edge));
      end
      if (!last_ack && cfg_ack) begin
        ack_rises.push_back(cfg_edge);
        last_ack_time = cfg_edge;
        if (!cfg_req) begin
          miss($sformatf("cfg_ack rose without a request at %0.3f ns", cfg_edge));
        end
      end
      if (last_ack && !cfg_ack && cfg_req) begin
        miss($sformatf("cfg_ack fell while cfg_req was high at %0.3f ns", cfg_edge));
      end
      if (cfg_rdata !== last_rdata && !(!last_ack && cfg_ack && !cfg_we)) begin
        miss($sformatf("cfg_rdata changed from %h to %h outside a read's acknowledge at %0.3f ns", last_rdata,
          cfg_rdata, cfg_edge));
      end
    end
    last_ack = cfg_ack;
    last_rdata = cfg_rdata;
  end

  // Raise the request after a clk_cfg edge, so that the next edge is C0
  task automatic raise_request(bit write, logic [7:0] address, logic [15:0] data, output realtime c0);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    c0 = cfg_edge + CFG_PERIOD;
    executions.delete();
    ack_rises.delete();
    clear_counts_pulses = 0;
    clear_banks_pulses = 0;
    transfer_open = 1'b1;
  endtask

  // Wait for cfg_ack, drop the request and see cfg_ack fall
  task automatic finish_request(realtime c0, output realtime ack_time, output logic [15:0] rdata);
    int edges;
    edges = 0;
    ack_time = -1.0;
    rdata = 'x;
    while (edges < ACK_LIMIT) begin
      @(posedge clk_cfg);
      #(INPUT_DELAY);
      edges++;
      if (cfg_ack === 1'b1) begin
        break;
      end
    end
    checks++;
    if (cfg_ack !== 1'b1) begin
      miss($sformatf("no cfg_ack for address %h within %0d clk_cfg edges of C0 at %0.3f ns", cfg_addr, ACK_LIMIT,
        c0));
      cfg_req = 1'b0;
      return;
    end
    ack_time = cfg_edge;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    @(posedge clk_cfg);
    #(INPUT_DELAY);
    check(cfg_ack === 1'b0, $sformatf("cfg_ack still high one clk_cfg edge after cfg_req fell at %0.3f ns",
      cfg_edge));
  endtask

  // Run one transfer in traffic and hold it to the port timing
  task automatic transfer(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] rdata);
    realtime c0;
    realtime psi;
    realtime access_edge;
    realtime ack_time;
    bit local_access;
    local_access = address[7:1] == 7'd0;

    // leave the port side the five clk_cfg edges after the last cfg_ack
    // that it may need before it takes the next transfer
    @(posedge clk_cfg);
    #(INPUT_DELAY);
    while (cfg_edge < last_ack_time + (NEXT_TRANSFER_EDGES - 1) * CFG_PERIOD - TOLERANCE) begin
      wait_cfg_edges(1);
    end
    raise_request(write, address, data, c0);
    psi = phase_to_q(c0);
    finish_request(c0, ack_time, rdata);
    transfer_open = 1'b0;
    transfers++;
    if (ack_time < 0.0) begin
      return;
    end
    if (local_access) begin
      check(same_time(ack_time, c0), $sformatf("address %h acknowledged at %0.3f ns, not on C0 at %0.3f ns",
        address, ack_time, c0));
      check(executions.size() == 0, $sformatf("address %h reached the register file", address));
      return;
    end
    access_edge = c0 + psi + 3.0 * q_period;
    checks += 3;
    if (executions.size() != 1 || !same_time(executions[0], access_edge)) begin
      miss($sformatf("address %h: %0d accesses, the first at %0.3f ns, expected one on the fourth clk_q edge after C0 (%0.3f ns)",
        address, executions.size(), executions.size() > 0 ? executions[0] : -1.0, access_edge));
    end
    if (!same_time(ack_time - c0, CFG_PERIOD * ack_edges(psi))) begin
      miss($sformatf("address %h: cfg_ack %0.1f clk_cfg edges after C0 at %0.3f ns, expected %0d (psi %0.3f ns)",
        address, (ack_time - c0) / CFG_PERIOD, c0, ack_edges(psi), psi));
    end
    if (ack_time - access_edge <= q_period + 2.0 * CFG_PERIOD || ack_time - access_edge > q_period + 3.0 * CFG_PERIOD)
    begin
      miss($sformatf("address %h: access edge %0.3f ns before cfg_ack", address, ack_time - access_edge));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] rdata;
    transfer(1'b1, address, data, rdata);
  endtask

  task automatic read_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] rdata;
    transfer(1'b0, address, '0, rdata);
    check(rdata === expected, $sformatf("%s reads %h, expected %h", name, rdata, expected));
  endtask

  task automatic wait_cfg_edges(int edges);
    repeat (edges) begin
      @(posedge clk_cfg);
    end
    #(INPUT_DELAY);
  endtask

  // Hold rst_smp_n low from 1 ns after clk_smp edge first_edge
  // The length is the specification's minimum of 20 clk_smp cycles unless
  // +reset_edges sets another.
  task automatic processing_reset(int first_edge, output realtime fall, output realtime rise);
    repeat (first_edge + 1) begin
      @(posedge clk_smp);
    end
    #(INPUT_DELAY);
    rst_smp_n = 1'b0;
    fall = $realtime;
    reset_change = fall;
    repeat (reset_edges) begin
      @(posedge clk_smp);
    end
    #(INPUT_DELAY);
    rst_smp_n = 1'b1;
    rise = $realtime;
    reset_change = rise;
  endtask

  // Access the port with rst_smp_n falling 1 ns after clk_smp edge k of C0
  // beyond is set when the reset fell after cfg_ack had risen.
  task automatic run_case(int kind, int bin, int k, output bit beyond, output realtime psi);
    logic [15:0] rdata;
    logic [15:0] rdata_before;
    logic [15:0] lag_expected;
    logic [15:0] mem_addr_expected;
    realtime c0;
    realtime ack_time;
    realtime fall;
    realtime rise;
    realtime access_edge;
    realtime taken_edge;
    realtime q_release;
    realtime c0_after;
    realtime executions_before [$];
    realtime executions_after [$];
    int in_reset = 0;
    int rises;
    int pulses [2];
    int outcome;
    bit write;
    logic [7:0] address;
    logic [15:0] data;
    string name;

    // set the state that the access meets
    write_register(ADDR_TARGET_LAG, LAG_BEFORE);
    write_register(ADDR_MEM_SELECT, 16'h0000);
    write_register(ADDR_MEM_ADDR, PIECE_BEFORE);
    rdata_before = last_rdata;

    // wait for the phase of C0 against clk_q
    wait_cfg_edges(IDLE_CFG_EDGES);
    psi = phase_to_q(cfg_edge + CFG_PERIOD);
    for (int tries = 0; int'($floor(psi / q_period * PHASE_BINS)) != bin; tries++) begin
      if (tries == 4 * PHASE_BINS * PHASE_BINS) begin
        $display("regs_unit: FAIL, no C0 with psi in bin %0d of T_q", bin);
        $fatal(1, "regs_unit: no phase");
      end
      wait_cfg_edges(1);
      psi = phase_to_q(cfg_edge + CFG_PERIOD);
    end

    case (kind)
      KIND_WRITE: {write, address, data} = {1'b1, ADDR_TARGET_LAG, LAG_WRITE};
      KIND_COMMAND: {write, address, data} = {1'b1, ADDR_COMMAND, COMMAND_BOTH};
      KIND_READ: {write, address, data} = {1'b0, ADDR_TARGET_LAG, 16'h0000};
      default: {write, address, data} = {1'b0, ADDR_MEM_DATA, 16'h0000};
    endcase
    raise_request(write, address, data, c0);
    fork
      finish_request(c0, ack_time, rdata);
      begin
        #(c0 - $realtime);
        processing_reset(k, fall, rise);
      end
    join

    // wait until the processing domains are out of reset and the port sees it
    while ($realtime < rise + 7.0 * smp_period + 4.0 * CFG_PERIOD) begin
      wait_cfg_edges(1);
    end
    wait_cfg_edges(IDLE_CFG_EDGES);
    transfer_open = 1'b0;
    cases[kind]++;
    name = $sformatf("%s, psi %0.3f ns, reset at edge %0d of C0 (%0.3f ns)", KIND_NAMES[kind], psi, k, fall - c0);

    // sort the case by the specification's events
    // rst_q_n is released on the seventh clk_smp edge after rst_smp_n rises.
    q_release = rise - INPUT_DELAY + 7.0 * smp_period;
    foreach (executions[i]) begin
      if (executions[i] < fall) begin
        executions_before.push_back(executions[i]);
      end else if (executions[i] > q_release) begin
        executions_after.push_back(executions[i]);
      end else begin
        in_reset++;
      end
    end
    access_edge = c0 + psi + 3.0 * q_period;
    if (kind == KIND_WINDOW && executions_before.size() > 0) begin
      check(executions_before[0] > access_edge - TOLERANCE, $sformatf("%s: answered %0.3f ns after C0", name,
        executions_before[0] - c0));
      access_edge = executions_before[0];
    end else if (kind == KIND_WINDOW) begin
      access_edge = fall + 1.0;
    end
    taken_edge = cfg_edge_after(access_edge + q_period);
    if (fall < access_edge) begin
      outcome = BEFORE_ACCESS;
    end else if (fall < taken_edge) begin
      outcome = RUNS_TWICE;
      if (fall - access_edge > twice_latest) begin
        twice_latest = fall - access_edge;
      end
    end else begin
      outcome = ACK_TAKEN;
      if (taken_earliest < 0.0 || fall - access_edge < taken_earliest) begin
        taken_earliest = fall - access_edge;
      end
    end
    class_cases[kind][outcome]++;
    beyond = ack_time >= 0.0 && fall > ack_time;

    // check the acknowledge
    rises = ack_rises.size();
    check(rises == 1, $sformatf("%s: cfg_ack rose %0d times", name, rises));
    if (ack_time >= 0.0 && outcome == ACK_TAKEN) begin
      check(same_time(ack_time, taken_edge + 2.0 * CFG_PERIOD), $sformatf(
        "%s: cfg_ack at %0.3f ns, expected two clk_cfg edges after the acknowledge was taken at %0.3f ns", name,
        ack_time, taken_edge));
      if (ack_time - fall > ack_in_reset_latest) begin
        ack_in_reset_latest = ack_time - fall;
      end
    end else if (ack_time >= 0.0) begin
      check(ack_time > q_release, $sformatf(
        "%s: acknowledged at %0.3f ns, before the processing domains left reset at %0.3f ns", name, ack_time,
        q_release));
      if (executions_after.size() == 1) begin
        check(ack_time - executions_after[0] > q_period + 2.0 * CFG_PERIOD
          && ack_time - executions_after[0] <= q_period + 3.0 * CFG_PERIOD, $sformatf(
          "%s: access edge after the reset %0.3f ns before cfg_ack", name, ack_time - executions_after[0]));
      end
    end

    // count the accesses
    check(in_reset == 0, $sformatf("%s: %0d accesses carried out in reset", name, in_reset));
    checks += 2;
    if (outcome == BEFORE_ACCESS && executions_before.size() != 0) begin
      miss($sformatf("%s: carried out at %0.3f ns before the reset, %0.3f ns after C0", name, executions_before[0],
        executions_before[0] - c0));
    end
    if (outcome != BEFORE_ACCESS && (executions_before.size() != 1 || !same_time(executions_before[0], access_edge)))
    begin
      miss($sformatf("%s: %0d accesses before the reset, expected one at %0.3f ns", name, executions_before.size(),
        access_edge));
    end
    if (outcome == ACK_TAKEN && executions_after.size() != 0) begin
      miss($sformatf("%s: carried out again after the reset although the acknowledge was taken", name));
    end
    if (outcome != ACK_TAKEN && executions_after.size() != 1) begin
      miss($sformatf("%s: carried out %0d times after the reset, expected once", name, executions_after.size()));
    end

    // Place the C0 of the access after the reset
    // A register access lands on the fourth clk_q edge after a C0 that sees
    // the processing domains out of reset, at most three clk_cfg cycles after
    // rst_q_n rises, so one clk_cfg edge must fall in that span.
    if (kind != KIND_WINDOW && executions_after.size() == 1) begin
      c0_after = cfg_edge_after(executions_after[0] - 4.0 * q_period - TOLERANCE);
      check(c0_after < executions_after[0] - 3.0 * q_period && c0_after > q_release
        && c0_after < q_release + 3.0 * CFG_PERIOD, $sformatf(
        "%s: access edge after the reset at %0.3f ns follows no C0 between %0.3f and %0.3f ns", name,
        executions_after[0], q_release, q_release + 3.0 * CFG_PERIOD));
    end

    // check the data, the registers and the COMMAND pulses
    lag_expected = 16'h0000;
    mem_addr_expected = 16'h0000;
    case (kind)
      KIND_WRITE: begin
        check(rdata === rdata_before, $sformatf("%s: cfg_rdata %h after a write, expected %h", name, rdata,
          rdata_before));
        if (outcome != ACK_TAKEN) begin
          lag_expected = LAG_WRITTEN;
        end
      end
      KIND_COMMAND: begin
        check(rdata === rdata_before, $sformatf("%s: cfg_rdata %h after a write, expected %h", name, rdata,
          rdata_before));
        pulses = '{clear_counts_pulses, clear_banks_pulses};
        check(pulses[0] == executions.size() && pulses[1] == executions.size(), $sformatf(
          "%s: %0d CLEAR_COUNTS and %0d CLEAR_BANKS pulses for %0d accesses", name, pulses[0], pulses[1],
          executions.size()));
        check(pulses[0] == (outcome == RUNS_TWICE ? 2 : 1), $sformatf("%s: the write acted %0d times", name,
          pulses[0]));
      end
      KIND_READ: begin
        check(rdata === (outcome == ACK_TAKEN ? LAG_BEFORE : 16'h0000), $sformatf("%s: read %h", name, rdata));
      end
      default: begin
        check(rdata === (outcome == ACK_TAKEN ? piece(int'(PIECE_BEFORE)) : piece(0)), $sformatf(
          "%s: read %h, expected the piece at %h", name, rdata, outcome == ACK_TAKEN ? PIECE_BEFORE : 16'h0000));
        if (outcome != ACK_TAKEN) begin
          mem_addr_expected = 16'h0001;
        end
      end
    endcase
    read_register(ADDR_TARGET_LAG, lag_expected, $sformatf("%s: TARGET_LAG", name));
    read_register(ADDR_MEM_ADDR, mem_addr_expected, $sformatf("%s: MEM_ADDR", name));
    read_register(ADDR_MEM_SELECT, 16'h0000, $sformatf("%s: MEM_SELECT", name));
  endtask

  initial begin
    int count;
    int total;
    int twice;
    bit beyond;
    realtime fall;
    realtime rise;
    realtime psi;
    realtime psi_low;
    realtime psi_high;
    int bin_classes [CLASSES];

    // fill the pickup snapshot, which no reset clears
    #(MONITOR_DELAY);
    for (int address = 0; address < 512; address++) begin
      `PICKUP_SNAPSHOT[address] = piece(address);
    end

    // Reset both domains from an unknown start
    // Both resets fall with an edge, so that registers behind a shut clock
    // gate clear in simulation as well.
    $display("regs_unit: clk_smp period %0.3f ns, T_q %0.3f ns, T_cfg %0.1f ns, T_q + T_cfg %0.3f ns, resets of %0d clk_smp cycles",
      smp_period, q_period, CFG_PERIOD, q_period + CFG_PERIOD, reset_edges);
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    reset_change = $realtime;
    wait_cfg_edges(START_RESET_CFG_EDGES);
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    reset_change = $realtime;
    wait_cfg_edges(4);
    port_checked = 1'b1;
    last_ack = cfg_ack;
    last_rdata = cfg_rdata;
    read_register(ADDR_ID, BLOCK_ID, "ID");
    for (int tries = 0; tries < 8; tries++) begin
      logic [15:0] status;
      transfer(1'b0, ADDR_STATUS, '0, status);
      if (status === 16'h0000) begin
        break;
      end
    end
    read_register(ADDR_STATUS, 16'h0000, "STATUS after the first reset");

    // Sweep the reset over each kind of access and phase of C0
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        bin_classes = '{default: 0};
        psi_low = q_period;
        psi_high = 0.0;
        count = 0;
        for (int k = 0; k <= LAST_RESET_EDGE; k++) begin
          int counted [CLASSES];
          counted = class_cases[kind];
          run_case(kind, bin, k, beyond, psi);
          for (int c = 0; c < CLASSES; c++) begin
            bin_classes[c] += class_cases[kind][c] - counted[c];
          end
          psi_low = psi < psi_low ? psi : psi_low;
          psi_high = psi > psi_high ? psi : psi_high;
          count = beyond ? count + 1 : 0;
          if (count == EDGES_BEYOND) begin
            break;
          end
          if (k == LAST_RESET_EDGE) begin
            miss($sformatf("%s: cfg_ack still not before the reset at edge %0d", KIND_NAMES[kind], k));
          end
        end
        $display("regs_unit: %s, psi %0.3f to %0.3f ns: %0d resets before the access edge, %0d after it (access ran twice), %0d after the acknowledge was taken",
          KIND_NAMES[kind], psi_low, psi_high, bin_classes[BEFORE_ACCESS], bin_classes[RUNS_TWICE],
          bin_classes[ACK_TAKEN]);
      end
    end

    // Close with a reset alone and a read after it
    processing_reset(0, fall, rise);
    wait_cfg_edges(IDLE_CFG_EDGES + 4);
    read_register(ADDR_TARGET_LAG, 16'h0000, "TARGET_LAG after the last reset");

    total = 0;
    twice = 0;
    foreach (cases[kind]) begin
      total += cases[kind];
      twice += class_cases[kind][RUNS_TWICE];
      checks++;
      if (class_cases[kind][BEFORE_ACCESS] == 0 || class_cases[kind][RUNS_TWICE] == 0
        || class_cases[kind][ACK_TAKEN] == 0) begin
        miss($sformatf("%s: a class of reset was never met", KIND_NAMES[kind]));
      end
    end
    checks++;
    if (twice_latest > q_period + CFG_PERIOD) begin
      miss($sformatf("access ran twice with the reset %0.3f ns after its access edge", twice_latest));
    end
    $display("regs_unit: access ran twice with resets up to %0.3f ns after the access edge, the acknowledge was taken with resets from %0.3f ns",
      twice_latest, taken_earliest);
    $display("regs_unit: cfg_ack of a taken acknowledge rose up to %0.3f ns after rst_smp_n fell", ack_in_reset_latest);
    $display("regs_unit: %0d transfers in all", transfers);
    if (misses == 0) begin
      $display("regs_unit: PASS, %0d cases at %0.3f ns (%s %0d, %s %0d, %s %0d, %s %0d), %0d ran twice, %0d checks",
        total, smp_period, KIND_SHORT[0], cases[0], KIND_SHORT[1], cases[1], KIND_SHORT[2], cases[2], KIND_SHORT[3],
        cases[3], twice, checks);
    end else begin
      $display("regs_unit: FAIL, %0d of %0d checks failed at %0.3f ns, first: %s", misses, checks, smp_period,
        first_miss);
      $fatal(1, "regs_unit: failed checks");
    end
    $finish;
  end

endmodule

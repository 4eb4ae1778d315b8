diff -ruN a/rtl/pkda.sv b/rtl/pkda.sv
--- a/rtl/pkda.sv
+++ b/rtl/pkda.sv
@@ -67,6 +67,9 @@
   // settings
   logic        steer_enable;
   logic        frame_enable;
+  logic        dac_twos;
+  logic        dac_twos_smp;
+  logic [15:0] dac_word;
   logic        integrate;
   logic        clear_banks;
   logic        clear_counts;
@@ -135,7 +138,7 @@
     .adc_pu_data(adc_pu_data),
     .adc_km_data(adc_km_data),
     .adc_turn(adc_turn),
-    .dac_data(dac_data),
+    .dac_data(dac_word),
     .delay_target(delay_target),
     .delay_now(delay_now),
     .slew_done(slew_done),
@@ -238,6 +241,21 @@
     .store_read_data(store_read_data)
   );
 
+  // DAC code format
+  // The format bit is taken into clk_smp before the gate, so that every path
+  // to the dac_data pins starts at a clk_smp register. The gate follows the
+  // output register, which resets to 0, so the pins give the offset-binary
+  // zero code, 0x8000, in reset and in the zero hold.
+  always_ff @(posedge clk_smp or negedge rst_smp_n_sync) begin
+    if (!rst_smp_n_sync) begin
+      dac_twos_smp <= 1'b0;
+    end else begin
+      dac_twos_smp <= dac_twos;
+    end
+  end
+
+  assign dac_data = {dac_word[15] ~^ dac_twos_smp, dac_word[14:0]};
+
   pkda_regs u_regs (
     .clk_q(clk_q),
     .rst_q_n(rst_q_n),
@@ -252,6 +270,7 @@
     .steer_enable(steer_enable),
     .frame_enable(frame_enable),
     .integrate(integrate),
+    .dac_twos(dac_twos),
     .clear_banks(clear_banks),
     .clear_counts(clear_counts),
     .delay_write(delay_write),
diff -ruN a/rtl/pkda_regs.sv b/rtl/pkda_regs.sv
--- a/rtl/pkda_regs.sv
+++ b/rtl/pkda_regs.sv
@@ -20,6 +20,7 @@
   output logic        steer_enable,
   output logic        frame_enable,
   output logic        integrate,
+  output logic        dac_twos,
   output logic        clear_banks,
   output logic        clear_counts,
   output logic        delay_write,
@@ -123,6 +124,7 @@
       steer_enable <= 1'b0;
       frame_enable <= 1'b0;
       integrate <= 1'b0;
+      dac_twos <= 1'b0;
       clear_banks <= 1'b0;
       clear_counts <= 1'b0;
       delay_write <= 1'b0;
@@ -146,6 +148,7 @@
             steer_enable <= access_wdata[0];
             frame_enable <= access_wdata[1];
             integrate <= access_wdata[2];
+            dac_twos <= access_wdata[3];
           end
           8'h03: begin
             clear_banks <= access_wdata[0];
@@ -210,7 +213,7 @@
   // Select the register read
   always_comb begin
     case (access_addr)
-      8'h02: register_value = {13'd0, integrate, frame_enable, steer_enable};
+      8'h02: register_value = {12'd0, dac_twos, integrate, frame_enable, steer_enable};
       8'h04: register_value = {4'd0, delay_target};
       8'h05: register_value = {4'd0, delay_min};
       8'h06: register_value = {4'd0, delay_max};
diff -ruN a/tb/pkda_tb.sv b/tb/pkda_tb.sv
--- a/tb/pkda_tb.sv
+++ b/tb/pkda_tb.sv
@@ -112,6 +112,29 @@
   logic [15:0] dac_history [HISTORY];
   longint      edge_count = 0;
 
+  // DAC code format
+  // dac_history holds each word in two's complement, with the format in force taken out, and dac_port holds it
+  // as the port gave it. A CONTROL write that changes the format leaves it pending until the first word in the
+  // new format is found.
+  logic [15:0] dac_port [HISTORY];
+  bit          format_twos = 1'b0;
+  bit          format_next = 1'b0;
+  bit          format_pending = 1'b0;
+  longint      format_edge = -1;
+
+  function automatic logic [15:0] format_flip(bit twos);
+    return twos ? 16'h0000 : 16'h8000;
+  endfunction
+
+  // Take the new format from edge n on
+  function automatic void switch_format(longint n);
+    format_twos = format_next;
+    format_pending = 1'b0;
+    format_edge = n;
+    for (longint e = n; e <= edge_count; e++)
+      dac_history[int'(e) & HISTORY_MASK] = dac_port[int'(e) & HISTORY_MASK] ^ format_flip(format_twos);
+  endfunction
+
   // Stream settings
   int     pu_source = SOURCE_ZERO;
   int     km_source = SOURCE_ZERO;
@@ -195,7 +218,8 @@
     longint next;
     #(drive_offset);
     edge_count++;
-    dac_history[int'(edge_count) & HISTORY_MASK] = dac_data;
+    dac_port[int'(edge_count) & HISTORY_MASK] = dac_data;
+    dac_history[int'(edge_count) & HISTORY_MASK] = dac_data ^ format_flip(format_twos);
     next = edge_count + 1;
     pu_history[int'(next) & HISTORY_MASK] = pickup_value(next);
     km_history[int'(next) & HISTORY_MASK] = kicker_value(next);
@@ -372,8 +396,13 @@
   task automatic write_reg(input logic [7:0] address, input logic [15:0] data);
     logic [15:0] unused;
     int outcome;
+    if (address == REG_CONTROL) begin
+      format_next = data[3];
+      format_pending = (data[3] != format_twos);
+    end
     transfer(1'b1, address, data, unused, outcome);
     if (outcome == ACCESS_ABORTED) fail($sformatf("write of 0x%02h aborted", address));
+    if (address == REG_CONTROL && outcome == ACCESS_DONE) settle_format(data);
   endtask
 
   task automatic read_reg(input logic [7:0] address, output logic [15:0] data, input int timeout_cycles = 1500);
@@ -447,15 +476,23 @@
   real cfg_reset_min_ns = 0.0;
   realtime frame_origin = 0;
 
+  // Edges around the last rst_smp_n: the last edge before it fell, and R, the first edge at which it is high
+  longint smp_reset_fall_edge = -1;
+  longint smp_release_edge = -1;
+
   task automatic smp_reset_low();
     rst_smp_n = 1'b0;
     smp_reset_fall = $realtime;
+    smp_reset_fall_edge = edge_now();
+    format_twos = 1'b0;
+    format_pending = 1'b0;
   endtask
 
   task automatic smp_reset_high();
     rst_smp_n = 1'b1;
     smp_reset_rise = $realtime;
     frame_origin = $realtime;
+    smp_release_edge = edge_now() + 1;
   endtask
 
   task automatic cfg_reset_low();
@@ -1078,6 +1115,12 @@
       models[i].clock(pu, km, turn, models[i].target_input, 0);
       if (models[i].dac == signed16(dac_history[int'(n) & HISTORY_MASK])) kept.push_back(models[i]);
     end
+
+    // Take the new format from the first word that only it explains
+    if (kept.size() == 0 && format_pending) begin
+      switch_format(n);
+      foreach (models[i]) if (models[i].dac == signed16(dac_history[int'(n) & HISTORY_MASK])) kept.push_back(models[i]);
+    end
     if (kept.size() == 0) begin
       if (models.size() > 0)
         fail($sformatf("edge %0d: dac_data 0x%04h matches no landing of the model (model gives 0x%04h, delay 0x%03h)",
@@ -1331,7 +1374,7 @@
     release_edge = edge_count + 1;
     wait_edges(40);
     for (longint e = release_edge; e < release_edge + STARTUP_CYCLES; e++)
-      if (dac_history[int'(e) & HISTORY_MASK] != 0) fail($sformatf("%s: dac_data leaves 0 at edge R + %0d", file, e - release_edge));
+      if (dac_port[int'(e) & HISTORY_MASK] != 16'h8000) fail($sformatf("%s: dac_data leaves 0x8000 at edge R + %0d", file, e - release_edge));
     locked = -1;
     for (longint e = release_edge + STARTUP_CYCLES; e < release_edge + 32; e++)
       if (locked < 0 && dac_history[int'(e) & HISTORY_MASK] != 0) locked = e;
@@ -1394,6 +1437,11 @@
     reverse_in_steps(12);
     if (falling_landings == 0) fail("no target change landed inside a falling step");
     expect_reg(REG_DELAY_NOW, 16'h00B8, 16'h0FFF, "DELAY_NOW after the slews");
+
+    // Play the unit cases again in two's complement, which is selected and left in traffic
+    format_in_traffic(DAC_TWOS);
+    foreach (cases[i]) play_vectors({"tests/cases/realtime_", cases[i], ".txt"}, i == 0);
+    format_in_traffic(16'h0000);
     note($sformatf("%0d edges compared with the model", tracked_edges));
   endtask
 
@@ -2198,6 +2246,7 @@
     watchdog_us = 5000.0;
     start_up();
     expect_processing_reset("power-up from a random state");
+    check_zero_code("reset at power-up");
     measure_latency(latency);
     read_lag_macs();
 
@@ -2244,6 +2293,9 @@
     // STEP_LIMIT and FLAGS first after each reset alone
     step_limit_resets("without updates");
 
+    // DAC code and CONTROL first after each reset alone
+    dac_format_resets();
+
     // A long rst_smp_n: STATUS shows it, ID answers, other registers wait
     write_settings();
     smp_reset_low();
@@ -2542,6 +2594,241 @@
     expect_processing_reset("after test mode");
   endtask
 
+  // DAC code format
+
+  // clk_smp cycles from the clk_q edge that writes CONTROL to the first dac_data word in the new format
+  localparam int FORMAT_CYCLES = 1;
+
+  // The writing clk_q edge falls 13.2 to 17.8 clk_smp periods before cfg_ack rises
+  // The figures are given to a tenth of a period, so the window takes in their rounding.
+  localparam real FORMAT_WINDOW_FIRST = 13.15;
+  localparam real FORMAT_WINDOW_LAST = 17.85;
+
+  // Number the last clk_smp edge at or before now, which edge_count counts only after the drive offset
+  function automatic longint edge_now();
+    return edge_count + (($realtime - smp_rise_time < drive_offset) ? 1 : 0);
+  endfunction
+
+  // Time each rise of cfg_ack from the clk_smp edge before it
+  longint  ack_rise_edge = 0;
+  realtime ack_rise_offset = 0;
+
+  always @(posedge cfg_ack) begin
+    ack_rise_edge = edge_now();
+    ack_rise_offset = $realtime - smp_rise_time;
+  end
+
+  // Format changes of the run: the first word in the new format, the edge before cfg_ack, and R
+  longint change_edges [$];
+  longint change_acks [$];
+  real    change_offsets [$];
+  longint change_releases [$];
+
+  // Periods from clk_smp edge e to the rise of cfg_ack that ended change k
+  function automatic real periods_before_ack(int k, longint e);
+    return real'(change_acks[k] - e) + change_offsets[k] / smp_period;
+  endfunction
+
+  // Tell whether edge e is a clk_q edge inside the window before the acknowledge of change k
+  // The clocking specification starts clk_q on edge R + 2, so its edges are R + 2 + 4k.
+  function automatic bit in_window(int k, longint e);
+    real ahead;
+    if (e < change_releases[k] + 2 || (e - change_releases[k] - 2) % 4 != 0) return 1'b0;
+    ahead = periods_before_ack(k, e);
+    return ahead >= FORMAT_WINDOW_FIRST && ahead <= FORMAT_WINDOW_LAST;
+  endfunction
+
+  // Check the port's words over a range of edges
+  task automatic expect_port(input longint first, input longint last, input logic [15:0] expected,
+                             input string what);
+    for (longint e = first; e <= last; e++) begin
+      if (dac_port[int'(e) & HISTORY_MASK] != expected) begin
+        fail($sformatf("%s: dac_data 0x%04h on edge %0d, expected 0x%04h", what, dac_port[int'(e) & HISTORY_MASK], e,
+                       expected));
+        return;
+      end
+    end
+  endtask
+
+  // Find the first word in the new format after a CONTROL write, and place it against cfg_ack
+  // Where the model does not follow the port, the word itself must hold still over the write, so that its
+  // format shows in bit 15 alone.
+  task automatic settle_format(input logic [15:0] data);
+    logic [15:0] steady;
+    logic [15:0] word;
+    longint first;
+    int k;
+    if (format_pending && tracking) begin
+      fail($sformatf("CONTROL write of 0x%04h: no dac_data word in the new format before the acknowledge", data));
+      switch_format(edge_count + 1);
+      return;
+    end
+    if (format_pending) begin
+      steady = dac_history[int'(last_raise_edge) & HISTORY_MASK];
+      first = -1;
+      for (longint e = last_raise_edge + 1; e <= edge_count; e++) begin
+        word = dac_port[int'(e) & HISTORY_MASK];
+        if (first < 0 && word == (steady ^ format_flip(format_next))) first = e;
+        if (word != (steady ^ format_flip(first < 0 ? format_twos : format_next))) begin
+          fail($sformatf("CONTROL write of 0x%04h: dac_data 0x%04h on edge %0d, expected 0x%04h %s", data, word, e,
+                         steady ^ format_flip(first < 0 ? format_twos : format_next),
+                         first < 0 ? "or the new format" : "in the new format"));
+          break;
+        end
+      end
+      if (first < 0) first = edge_count + 1;
+      switch_format(first);
+    end
+    if (format_edge <= last_raise_edge || test_mode) return;
+
+    // Keep the change and check that its writing clk_q edge lies in the window
+    change_edges.push_back(format_edge);
+    change_acks.push_back(ack_rise_edge);
+    change_offsets.push_back(ack_rise_offset);
+    change_releases.push_back(smp_release_edge);
+    k = change_edges.size() - 1;
+    if (!in_window(k, format_edge - FORMAT_CYCLES))
+      fail($sformatf("CONTROL write of 0x%04h: first word in the new format %0.2f periods before cfg_ack, %s %0d", data,
+                     periods_before_ack(k, format_edge), "which puts no clk_q edge in the window at a count of",
+                     FORMAT_CYCLES));
+  endtask
+
+  // Count the cycles from the writing clk_q edge to the first word in the new format
+  // A count stands only where every change of the run has a clk_q edge that many cycles earlier in the window,
+  // and the changes at several clk_cfg phases leave one.
+  task automatic count_format_cycles();
+    int found [$];
+    real nearest;
+    real farthest;
+    for (int cycles = -8; cycles <= 24; cycles++) begin
+      bit every;
+      every = 1'b1;
+      foreach (change_edges[k]) if (!in_window(k, change_edges[k] - cycles)) every = 1'b0;
+      if (every) found.push_back(cycles);
+    end
+    if (found.size() != 1 || found[0] != FORMAT_CYCLES) begin
+      fail($sformatf("%0d format changes leave %0d counts from the writing clk_q edge (first %0d), expected only %0d",
+                     change_edges.size(), found.size(), found.size() > 0 ? found[0] : -99, FORMAT_CYCLES));
+      return;
+    end
+    nearest = 100.0;
+    farthest = 0.0;
+    foreach (change_edges[k]) begin
+      real ahead;
+      ahead = periods_before_ack(k, change_edges[k] - FORMAT_CYCLES);
+      if (ahead < nearest) nearest = ahead;
+      if (ahead > farthest) farthest = ahead;
+    end
+    $display("FIGURE dac_format_cycles %0d", found[0]);
+    note($sformatf("%0d format changes: %0d clk_smp cycles from the writing clk_q edge to the first new word, %s %0.2f to %0.2f",
+                   change_edges.size(), found[0], "with that edge before cfg_ack by", nearest, farthest));
+  endtask
+
+  // Change the format at zero input with cfg_ack at every quarter of the clk_q cycle, then count the cycles
+  task automatic format_phase_sweep();
+    int quarters [4];
+    int quarter;
+    int writes;
+    quarters = '{0, 0, 0, 0};
+    writes = 0;
+    while (writes < 40 && (quarters[0] < 2 || quarters[1] < 2 || quarters[2] < 2 || quarters[3] < 2)) begin
+      repeat (writes % 7) @(posedge clk_cfg);
+      write_reg(REG_CONTROL, format_twos ? 16'h0000 : DAC_TWOS);
+      quarter = int'((ack_rise_edge - smp_release_edge - 2) % 4);
+      quarters[quarter]++;
+      writes++;
+    end
+    note($sformatf("format changed by %0d writes, cfg_ack in each quarter of the clk_q cycle %0d, %0d, %0d and %0d times",
+                   writes, quarters[0], quarters[1], quarters[2], quarters[3]));
+    if (quarters[0] == 0 || quarters[1] == 0 || quarters[2] == 0 || quarters[3] == 0)
+      fail("the format changes did not meet every phase of clk_q");
+    if (format_twos) write_reg(REG_CONTROL, 16'h0000);
+    count_format_cycles();
+  endtask
+
+  // Check that dac_data reads 0x8000 from the last fall of rst_smp_n to the end of the zero hold
+  task automatic check_zero_code(input string what);
+    while (edge_count < smp_release_edge + PATH_START_EDGE) wait_edges(1);
+    expect_port(smp_reset_fall_edge + 1, smp_release_edge + PATH_START_EDGE - 1, 16'h8000, what);
+  endtask
+
+  // Write CONTROL while the model follows random data at D = 0
+  task automatic format_in_traffic(input logic [15:0] control);
+    pu_source = SOURCE_RANDOM;
+    km_source = SOURCE_RANDOM;
+    set_delay(0);
+    wait_edges(420);
+    start_tracking();
+    write_reg(REG_CONTROL, control);
+    wait_edges(40);
+    if (tracking)
+      note($sformatf("CONTROL 0x%04h written in traffic: new format from edge %0d, %0d edges after cfg_req", control,
+                     format_edge, format_edge - last_raise_edge));
+    tracking = 1'b0;
+  endtask
+
+  // CONTROL writes that keep or change the DAC code at zero input
+  task automatic check_dac_format();
+    longint start;
+    start = edge_count;
+    write_reg(REG_CONTROL, FRAME_EN);
+    expect_reg(REG_CONTROL, FRAME_EN, 16'hFFFF, "CONTROL after a write of 0x0002");
+    write_reg(REG_CONTROL, STEER_EN | FRAME_EN);
+    expect_reg(REG_CONTROL, STEER_EN | FRAME_EN, 16'hFFFF, "CONTROL after a write of 0x0003");
+    write_reg(REG_CONTROL, STEER_EN | FRAME_EN | INTEGRATE);
+    expect_reg(REG_CONTROL, STEER_EN | FRAME_EN | INTEGRATE, 16'hFFFF, "CONTROL after a write of 0x0007");
+
+    // Write bits above the fields, with [11:0] above the delay limit 0xFEF
+    write_reg(REG_CONTROL, 16'hFFF3);
+    expect_reg(REG_CONTROL, STEER_EN | FRAME_EN, 16'hFFFF, "CONTROL after a write of 0xFFF3");
+    expect_port(start, edge_count, 16'h8000, "offset binary over writes of 0x0002, 0x0003, 0x0007 and 0xFFF3");
+
+    // Bit 3 selects two's complement and the write clears bits 0 to 2
+    write_reg(REG_CONTROL, DAC_TWOS);
+    expect_reg(REG_CONTROL, DAC_TWOS, 16'hFFFF, "CONTROL after a write of 0x0008");
+    if (!format_twos) fail("a write of 0x0008 left dac_data in offset binary");
+    start = edge_count;
+    write_reg(REG_CONTROL, DAC_TWOS | FRAME_EN);
+    expect_reg(REG_CONTROL, DAC_TWOS | FRAME_EN, 16'hFFFF, "CONTROL after a write of 0x000A");
+    expect_port(start, edge_count, 16'h0000, "two's complement over a write of 0x000A");
+
+    // A write with bit 3 clear returns to offset binary
+    write_reg(REG_CONTROL, FRAME_EN);
+    if (format_twos) fail("a write of 0x0002 left dac_data in two's complement");
+    write_reg(REG_CONTROL, 16'h0000);
+    note("CONTROL writes of 0x0002, 0x0003, 0x0007, 0xFFF3, 0x0008, 0x000A and 0x0002 read back and set the DAC code");
+  endtask
+
+  // Take the DAC code through rst_cfg_n alone and rst_smp_n alone, with two's complement selected before each
+  task automatic dac_format_resets();
+    logic [15:0] steady;
+    longint start;
+    pu_source = SOURCE_CONSTANT;
+    pu_constant = -1234;
+    steady = 16'(4 * pu_constant);
+    wait_edges(80);
+    write_reg(REG_CONTROL, DAC_TWOS | FRAME_EN);
+
+    // rst_cfg_n alone keeps the bit and the code
+    start = edge_count;
+    pulse_cfg_reset(cfg_reset_min_ns);
+    first_cycle_read(REG_CONTROL, DAC_TWOS | FRAME_EN, "first CONTROL read after rst_cfg_n alone");
+    expect_port(start, edge_count, steady, "two's complement across rst_cfg_n alone");
+    expect_reg(REG_CONTROL, DAC_TWOS | FRAME_EN, 16'hFFFF, "CONTROL after rst_cfg_n alone");
+
+    // rst_smp_n alone returns to offset binary, and the port reads 0x8000 in reset and in the zero hold
+    pu_source = SOURCE_RANDOM;
+    wait_edges(1);
+    pulse_smp_reset(smp_reset_min_ns);
+    first_cycle_read(REG_CONTROL, 16'h0000, "first CONTROL read after rst_smp_n alone");
+    check_zero_code("rst_smp_n alone after a write of 0x000A");
+    wait_edges(40);
+    if (departure_from_zero(smp_release_edge + PATH_START_EDGE, edge_count) >= 0)
+      fail("after rst_smp_n alone dac_data does not follow the input in offset binary");
+    expect_reg(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after rst_smp_n alone");
+    note("DAC code kept through rst_cfg_n alone and returned to offset binary by rst_smp_n alone");
+  endtask
+
   // Registers
 
   // Check every address against its reset value
@@ -2970,6 +3257,11 @@
     check_no_effect();
     check_read_data_held();
 
+    // DAC code format
+    note("DAC code format");
+    check_dac_format();
+    format_phase_sweep();
+
     // COMMAND reads 0 and its pulses clear the counts
     write_reg(REG_COMMAND, CLEAR_COUNTS | CLEAR_BANKS);
     expect_reg(REG_COMMAND, 16'h0000, 16'hFFFF, "COMMAND reads 0");
diff -ruN a/tb/pkda_tb_pkg.sv b/tb/pkda_tb_pkg.sv
--- a/tb/pkda_tb_pkg.sv
+++ b/tb/pkda_tb_pkg.sv
@@ -38,6 +38,7 @@
   localparam logic [15:0] STEER_EN = 16'h0001;
   localparam logic [15:0] FRAME_EN = 16'h0002;
   localparam logic [15:0] INTEGRATE = 16'h0004;
+  localparam logic [15:0] DAC_TWOS = 16'h0008;
   localparam logic [15:0] CLEAR_BANKS = 16'h0001;
   localparam logic [15:0] CLEAR_COUNTS = 16'h0002;
   localparam logic [15:0] FLAG_SATURATED = 16'h0001;
@@ -94,7 +95,7 @@
   // Return the bits that a write can set, 0 for a register that is not read-write
   function automatic logic [15:0] write_mask(logic [7:0] address);
     case (address)
-      REG_CONTROL: return 16'h0007;
+      REG_CONTROL: return 16'h000F;
       REG_DELAY_SET: return 16'h0FFF;
       REG_DELAY_MIN: return 16'h0FFF;
       REG_DELAY_MAX: return 16'h0FFF;

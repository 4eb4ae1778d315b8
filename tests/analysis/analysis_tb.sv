// Analysis chain against the reference model
`timescale 1ns/1ps

module analysis_tb;
  import pkda_pkg::*;

  // clocks and reset
  logic       clk_smp = 1'b0;
  logic       clk_half = 1'b0;
  logic       clk_q = 1'b0;
  logic [2:0] tick = '0;
  logic       rst_n = 1'b1;

  // stream into the correlator
  logic [13:0] pu_sample = '0;
  logic [13:0] km_sample = '0;
  logic  [7:0] turn_position = 8'd255;
  logic        stream_half = 1'b1;

  // settings into the analyzer
  logic        steer_enable = 1'b0;
  logic        integrate = 1'b0;
  logic        delay_write = 1'b0;
  logic [11:0] delay_write_value = '0;
  logic [11:0] delay_min = '0;
  logic [11:0] delay_max = '0;
  logic [11:0] target_lag = '0;
  logic  [3:0] loop_gain = '0;
  logic [11:0] step_limit = 12'hFEF;
  logic [11:0] step_limit_setting;
  logic [11:0] step_limit_later;
  logic  [6:0] harm_first_setting = '0;
  logic  [6:0] harm_last_setting = '0;
  logic [15:0] mag_threshold = '0;
  logic  [5:0] window_shift_setting = '0;

  // between the units
  logic [11:0] delay_target;
  logic        capture_start;
  logic        bank_overwrite;
  logic        capture_busy;
  logic        mac_busy;
  logic        mac_done;
  logic [15:0] mac_cycles;
  logic        dft_start;
  logic  [6:0] harm_first;
  logic  [6:0] harm_last;
  logic  [7:0] target_whole;
  logic  [5:0] window_shift;
  logic        dft_busy;
  logic        dft_valid;
  logic  [6:0] dft_harmonic;
  logic [31:0] dft_re;
  logic [31:0] dft_im;
  logic        window_saturated;
  logic        mem_ack;
  logic [15:0] mem_rdata;
  logic [15:0] error_value;
  logic [15:0] frame_count;
  logic [15:0] update_count;
  logic [15:0] skip_mag_count;
  logic [15:0] skip_denom_count;
  logic [15:0] skip_late_count;
  logic [31:0] update_stamp;
  logic        saturated_flag;
  logic        step_limited_flag;
  logic        slew_done_seen;
  logic        capture_busy_seen;
  logic        mac_busy_seen;
  logic        dft_busy_seen;
  logic        store_read_valid;
  logic [31:0] store_read_data;

  // case contents
  string       case_path;
  string       case_name;
  int          setting [string];
  bit          add_rule;
  logic [13:0] case_pickup [512];
  logic [13:0] case_kicker [512];
  logic [63:0] case_initial [256];
  logic [23:0] expect_sum [256];
  logic [63:0] expect_bank [256];
  logic [31:0] expect_window [256];
  bit          expect_window_saturated [256];
  bit          expect_harmonic [128];
  logic [31:0] expect_re [128];
  logic [31:0] expect_im [128];
  bit          expect_saturated [128];
  logic [15:0] expect_phase [128];
  logic [24:0] expect_magnitude [128];
  logic [23:0] expect_unwrapped [128];
  logic [31:0] expect_word0 [128];
  logic [31:0] expect_word1 [128];
  int          harmonic_total;
  logic [37:0] expect_weighted;
  logic [20:0] expect_squares;
  logic [31:0] expect_magnitude_sum;
  bit          has_divide;
  logic [37:0] expect_dividend;
  logic [23:0] expect_divisor;
  logic [37:0] expect_quotient;
  logic [13:0] expect_error;
  logic  [3:0] expect_wrap;
  logic [13:0] expect_step;
  logic [11:0] expect_steered;
  string       expect_outcome;
  logic [11:0] expect_target_after;
  logic [15:0] expect_error_after;
  bit          expect_limited;
  bit          expect_limited_flag;
  int          lines_read;

  // progress of the run
  int          errors = 0;
  int          compared = 0;
  int          captures = 0;
  int          measured_capture;
  bit          measuring = 1'b0;
  bit          finished = 1'b0;
  int          blocks_seen = 0;
  int          windows_seen = 0;
  int          dft_seen = 0;
  int          cordic_seen = 0;
  int          unwrap_seen = 0;
  int          window_lag = 0;
  int          saturation_lag = 0;
  logic        dft_valid_before = 1'b0;
  int          mismatch_count [string];

  pkda_correlator u_correlator (
    .clk_smp         (clk_smp),
    .clk_half        (clk_half),
    .rst_smp_n       (rst_n),
    .rst_half_n      (rst_n),
    .scan_en         (1'b0),
    .pu_sample       (pu_sample),
    .km_sample       (km_sample),
    .turn_position   (turn_position),
    .capture_start   (capture_start),
    .bank_overwrite  (bank_overwrite),
    .capture_busy    (capture_busy),
    .mac_busy        (mac_busy),
    .mac_done        (mac_done),
    .mac_cycles      (mac_cycles),
    .dft_start       (dft_start),
    .harm_first      (harm_first),
    .harm_last       (harm_last),
    .target_whole    (target_whole),
    .window_shift    (window_shift),
    .dft_busy        (dft_busy),
    .dft_valid       (dft_valid),
    .dft_harmonic    (dft_harmonic),
    .dft_re          (dft_re),
    .dft_im          (dft_im),
    .window_saturated(window_saturated),
    .mem_req         (1'b0),
    .mem_select      (3'd0),
    .mem_addr        (10'd0),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .mem_cancel      (1'b0)
  );

  pkda_analyzer u_analyzer (
    .clk_q               (clk_q),
    .rst_q_n             (rst_n),
    .scan_en             (1'b0),
    .steer_enable        (steer_enable),
    .frame_enable        (1'b1),
    .integrate           (integrate),
    .clear_banks         (1'b0),
    .clear_counts        (1'b0),
    .delay_write         (delay_write),
    .delay_write_value   (delay_write_value),
    .delay_min           (delay_min),
    .delay_max           (delay_max),
    .target_lag          (target_lag),
    .loop_gain           (loop_gain),
    .step_limit          (step_limit),
    .harm_first_setting  (harm_first_setting),
    .harm_last_setting   (harm_last_setting),
    .mag_threshold       (mag_threshold),
    .settle              (16'd16),
    .window_shift_setting(window_shift_setting),
    .delay_target        (delay_target),
    .slew_done           (1'b1),
    .capture_start       (capture_start),
    .bank_overwrite      (bank_overwrite),
    .capture_busy        (capture_busy),
    .mac_busy            (mac_busy),
    .mac_done            (mac_done),
    .dft_start           (dft_start),
    .harm_first          (harm_first),
    .harm_last           (harm_last),
    .target_whole        (target_whole),
    .window_shift        (window_shift),
    .dft_busy            (dft_busy),
    .dft_valid           (dft_valid),
    .dft_harmonic        (dft_harmonic),
    .dft_re              (dft_re),
    .dft_im              (dft_im),
    .window_saturated    (window_saturated),
    .error_value         (error_value),
    .frame_count         (frame_count),
    .update_count        (update_count),
    .skip_mag_count      (skip_mag_count),
    .skip_denom_count    (skip_denom_count),
    .skip_late_count     (skip_late_count),
    .update_stamp        (update_stamp),
    .saturated_flag      (saturated_flag),
    .step_limited_flag   (step_limited_flag),
    .slew_done_seen      (slew_done_seen),
    .capture_busy_seen   (capture_busy_seen),
    .mac_busy_seen       (mac_busy_seen),
    .dft_busy_seen       (dft_busy_seen),
    .store_read_request  (1'b0),
    .store_read_addr     (8'd0),
    .store_read_valid    (store_read_valid),
    .store_read_data     (store_read_data)
  );

  // Run the three clocks, all rising together every fourth clk_smp edge
  initial begin
    forever begin
      #1;
      tick = tick + 3'd1;
      clk_smp = tick[0];
      clk_half = tick[1:0] == 2'd1 || tick[1:0] == 2'd2;
      clk_q = tick >= 3'd1 && tick <= 3'd4;
    end
  end

  // Compare one value and count it
  function automatic void expect_equal(string what, int index, logic [63:0] got, logic [63:0] wanted);
    compared++;
    if (got !== wanted) begin
      errors++;
      if (!mismatch_count.exists(what)) begin
        mismatch_count[what] = 0;
      end
      mismatch_count[what]++;
      if (mismatch_count[what] <= 4) begin
        $display("analysis: MISMATCH %s %0d: got %0h, model %0h", what, index, got, wanted);
      end
    end
  endfunction

  // Read the case file
  task automatic read_case();
    int    handle;
    string line;
    string keyword;
    string name;
    int    count;
    int    index;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] e;
    logic [63:0] f;
    logic [63:0] g;
    logic [63:0] h;

    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      $display("analysis: ERROR cannot open %s", case_path);
      $display("analysis: RESULT FAIL %s", case_name);
      $finish;
      return;
    end
    for (int i = 0; i < 128; i++) begin
      expect_harmonic[i] = 1'b0;
    end
    add_rule = 1'b0;
    has_divide = 1'b0;
    harmonic_total = 0;
    lines_read = 0;
    expect_outcome = "";
    expect_limited = 1'b0;
    expect_limited_flag = 1'b0;
    setting["step_limit"] = 'hFEF;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      lines_read++;
      count = $sscanf(line, "%s", keyword);
      case (keyword)
        "setting": begin
          count = $sscanf(line, "%s %s %h", keyword, name, a);
          setting[name] = int'(a);
        end
        "rule": begin
          count = $sscanf(line, "%s %s", keyword, name);
          add_rule = name == "add";
        end
        "sample": begin
          count = $sscanf(line, "%s %h %h %h", keyword, index, a, b);
          case_pickup[index] = a[13:0];
          case_kicker[index] = b[13:0];
        end
        "initial": begin
          count = $sscanf(line, "%s %h %h", keyword, index, a);
          case_initial[index] = a;
        end
        "correlation": begin
          count = $sscanf(line, "%s %h %h", keyword, index, a);
          expect_sum[index] = a[23:0];
        end
        "bank": begin
          count = $sscanf(line, "%s %h %h", keyword, index, a);
          expect_bank[index] = a;
        end
        "window": begin
          count = $sscanf(line, "%s %h %h %h", keyword, index, a, b);
          expect_window[index] = a[31:0];
          expect_window_saturated[index] = b[0];
        end
        "harmonic": begin
          count = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h", keyword, index, a, b, c, d, e, f, g, h);
          expect_harmonic[index] = 1'b1;
          expect_re[index] = a[31:0];
          expect_im[index] = b[31:0];
          expect_saturated[index] = c[0];
          expect_phase[index] = d[15:0];
          expect_magnitude[index] = e[24:0];
          expect_unwrapped[index] = f[23:0];
          expect_word0[index] = g[31:0];
          expect_word1[index] = h[31:0];
          harmonic_total++;
        end
        "fit": begin
          count = $sscanf(line, "%s %h %h %h", keyword, a, b, c);
          expect_weighted = a[37:0];
          expect_squares = b[20:0];
          expect_magnitude_sum = c[31:0];
        end
        "divide": begin
          count = $sscanf(line, "%s %h %h %h", keyword, a, b, c);
          has_divide = 1'b1;
          expect_dividend = a[37:0];
          expect_divisor = b[23:0];
          expect_quotient = c[37:0];
        end
        "error": begin
          count = $sscanf(line, "%s %h", keyword, a);
          expect_error = a[13:0];
        end
        "steer": begin
          count = $sscanf(line, "%s %h %h %h", keyword, a, b, c);
          expect_wrap = a[3:0];
          expect_step = b[13:0];
          expect_steered = c[11:0];
        end
        "outcome": begin
          count = $sscanf(line, "%s %s %h %h", keyword, name, a, b);
          expect_outcome = name;
          expect_target_after = a[11:0];
          expect_error_after = b[15:0];
        end
        "limited": begin
          count = $sscanf(line, "%s %h %h", keyword, a, b);
          expect_limited = a[0];
          expect_limited_flag = b[0];
        end
        default: begin
          $display("analysis: ERROR unknown line %s", line);
          errors++;
        end
      endcase
    end
    $fclose(handle);
    if (expect_outcome == "" || setting.num() != 11 || lines_read < 512 + 3 * 256) begin
      $display("analysis: ERROR %s is incomplete (%0d lines)", case_path, lines_read);
      $display("analysis: RESULT FAIL %s", case_name);
      $finish;
      return;
    end
    if (add_rule) begin
      name = "add";
    end else begin
      name = "overwrite";
    end
    $display("analysis: read %s, %0d lines, %0d harmonics, rule %s, outcome %s", case_path, lines_read,
             harmonic_total, name, expect_outcome);
  endtask

  // Present the snapshot so that sample 0 meets the counter's wrap after a request
  always @(posedge clk_smp) begin
    logic waiting;
    logic half;
    waiting = capture_start || u_correlator.u_snapshot.state == u_correlator.u_snapshot.ARMED;
    half = stream_half;
    if (turn_position == 8'd255) begin
      half = waiting ? 1'b0 : ~stream_half;
    end
    stream_half <= half;
    turn_position <= turn_position + 8'd1;
    pu_sample <= case_pickup[{half, turn_position + 8'd1}];
    km_sample <= case_kicker[{half, turn_position + 8'd1}];
  end

  // Count the captures and enable steering once the measured one has started
  always @(posedge clk_q) begin
    if (capture_start && !finished) begin
      captures++;
      if (bank_overwrite) begin
        $display("analysis: capture %0d requested at frame cycle %0d, overwriting the banks", captures,
                 u_analyzer.frame_cycle);
      end else begin
        $display("analysis: capture %0d requested at frame cycle %0d, adding to the banks", captures,
                 u_analyzer.frame_cycle);
      end
      if (captures == measured_capture) begin
        measuring = 1'b1;
        expect_equal("bank rule", 0, bank_overwrite, !add_rule);
        steer_enable <= setting["steer_enable"] != 0;
        step_limit <= step_limit_later;
        $display("analysis: STEP_LIMIT 0x%03h latched, input now 0x%03h for the rest of the frame", step_limit,
                 step_limit_later);
      end
    end
  end

  // Check each block's sums as they go to the banks
  always @(posedge clk_half) begin
    if (measuring && u_correlator.u_lag_mac.block_done) begin
      for (int j = 0; j < LAG_MACS; j++) begin
        int lag;
        lag = int'(u_correlator.u_lag_mac.block_first_lag) + j;
        expect_equal("correlation", lag, u_correlator.u_lag_mac.block_sums[24*j +: 24], expect_sum[lag]);
      end
      blocks_seen++;
    end
  end

  // Check the window of each lag at the DFT's window stage
  always @(posedge clk_half) begin
    if (measuring && u_correlator.u_dft.tag4.valid) begin
      saturation_lag = u_correlator.u_dft.tag4.first ? 0 : saturation_lag + 1;
      expect_equal("window saturation", saturation_lag, !u_correlator.u_dft.fits,
                   expect_window_saturated[saturation_lag % 256]);
    end
    if (measuring && u_correlator.u_dft.tag5.valid) begin
      window_lag = u_correlator.u_dft.tag5.first ? 0 : window_lag + 1;
      expect_equal("window", window_lag, $unsigned(u_correlator.u_dft.windowed), expect_window[window_lag % 256]);
      windows_seen++;
    end
  end

  // Check each harmonic's DFT result when it is delivered
  always @(posedge clk_half) begin
    if (measuring && dft_valid && !dft_valid_before) begin
      int harmonic;
      harmonic = int'(dft_harmonic);
      expect_equal("harmonic present", harmonic, expect_harmonic[harmonic], 1'b1);
      expect_equal("dft_re", harmonic, dft_re, expect_re[harmonic]);
      expect_equal("dft_im", harmonic, dft_im, expect_im[harmonic]);
      expect_equal("window_saturated", harmonic, window_saturated, expect_saturated[harmonic]);
      dft_seen++;
    end
    dft_valid_before <= dft_valid;
  end

  // Check the phase, magnitude and unwrapped phase of each harmonic
  always @(posedge clk_q) begin
    if (measuring && u_analyzer.cordic_done) begin
      int harmonic;
      harmonic = int'(u_analyzer.harmonic_index);
      expect_equal("phase", harmonic, u_analyzer.cordic_phase, expect_phase[harmonic]);
      expect_equal("magnitude", harmonic, u_analyzer.cordic_magnitude, expect_magnitude[harmonic]);
      cordic_seen++;
    end
    if (measuring && u_analyzer.harmonic_state == u_analyzer.HARM_STORE) begin
      int harmonic;
      harmonic = int'(u_analyzer.harmonic_index);
      expect_equal("unwrapped phase", harmonic, u_analyzer.unwrapped_phase, expect_unwrapped[harmonic]);
      unwrap_seen++;
    end
  end

  // Check the fit sums, the division and the fitted error
  always @(posedge clk_q) begin
    if (measuring && u_analyzer.sequence_state == u_analyzer.SEQ_DFT && u_analyzer.harmonics_finished) begin
      $display("analysis: harmonics done at frame cycle %0d, checking the fit sums", u_analyzer.frame_cycle);
      expect_equal("fit A", 0, u_analyzer.weighted_sum, expect_weighted);
      expect_equal("fit B", 0, u_analyzer.weight_square_sum, expect_squares);
      expect_equal("magnitude sum", 0, u_analyzer.magnitude_sum, expect_magnitude_sum);
    end
    if (measuring && u_analyzer.sequence_state == u_analyzer.SEQ_DIVIDE && u_analyzer.divider_done) begin
      expect_equal("division present", 0, 1'b1, has_divide);
      expect_equal("dividend", 0, u_analyzer.dividend, expect_dividend);
      expect_equal("divisor", 0, u_analyzer.divisor, expect_divisor);
      expect_equal("quotient", 0, u_analyzer.quotient, expect_quotient);
    end
    if (measuring && u_analyzer.sequence_state == u_analyzer.SEQ_ERROR) begin
      $display("analysis: fitted error %0d/16 sample", $signed(u_analyzer.fitted_error));
      expect_equal("fitted error", 0, u_analyzer.fitted_error, expect_error);
    end
  end

  // Compare the snapshot buffers with the case's samples
  task automatic check_snapshot();
    logic [15:0] word;
    for (int n = 0; n < 512; n++) begin
      word = u_correlator.u_snapshot.u_pu_buf.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n];
      expect_equal("pickup buffer", n, word, {{2{case_pickup[n][13]}}, case_pickup[n]});
      word = u_correlator.u_snapshot.u_km_buf.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[n];
      expect_equal("kicker buffer", n, word, {{2{case_kicker[n][13]}}, case_kicker[n]});
    end
  endtask

  // Read or load one bank word
  function automatic logic [63:0] bank_word(int lag);
    case (lag % 4)
      0: return u_correlator.u_banks.gen_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4];
      1: return u_correlator.u_banks.gen_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4];
      2: return u_correlator.u_banks.gen_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4];
      default: return u_correlator.u_banks.gen_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4];
    endcase
  endfunction

  task automatic load_bank_word(int lag, logic [63:0] word);
    case (lag % 4)
      0: u_correlator.u_banks.gen_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4] = word;
      1: u_correlator.u_banks.gen_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4] = word;
      2: u_correlator.u_banks.gen_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4] = word;
      default: u_correlator.u_banks.gen_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[lag / 4] = word;
    endcase
  endtask

  // Compare the harmonic store's words
  task automatic check_store();
    for (int harmonic = 0; harmonic < 128; harmonic++) begin
      if (expect_harmonic[harmonic]) begin
        expect_equal("store word 2h", harmonic,
                     u_analyzer.u_harm_store.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2 * harmonic],
                     expect_word0[harmonic]);
        expect_equal("store word 2h+1", harmonic,
                     u_analyzer.u_harm_store.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2 * harmonic + 1],
                     expect_word1[harmonic]);
      end
    end
  endtask

  // Give up if the frame never ends
  initial begin
    #(8 * 33000 * 5);
    $display("analysis: ERROR no result after five frames");
    $display("analysis: RESULT FAIL %s", case_name);
    $finish;
  end

  initial begin
    logic [15:0] updates_before;
    logic [15:0] denominators_before;
    logic [15:0] magnitudes_before;
    logic [15:0] late_before;
    logic [15:0] outcome_wrap;
    string       outcome;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("analysis: ERROR no +case=FILE given");
      $display("analysis: RESULT FAIL");
      $finish;
    end
    case_name = case_path;
    read_case();

    // Apply the settings before the reset ends
    delay_min = 12'(setting["delay_min"]);
    delay_max = 12'(setting["delay_max"]);
    target_lag = 12'(setting["target_lag"]);
    loop_gain = 4'(setting["loop_gain"]);
    step_limit_setting = 12'(setting["step_limit"]);
    step_limit = step_limit_setting;
    harm_first_setting = 7'(setting["harm_first"]);
    harm_last_setting = 7'(setting["harm_last"]);
    mag_threshold = 16'(setting["mag_threshold"]);
    window_shift_setting = 6'(setting["window_shift"]);
    integrate = add_rule;
    steer_enable = add_rule ? 1'b0 : setting["steer_enable"] != 0;
    measured_capture = add_rule ? 2 : 1;

    // Move the limit away once the frame has latched it
    // The frame must keep the limit of its capture, so a later change of the
    // input must not reach the step.
    step_limit_later = step_limit_setting[11] ? 12'h000 : 12'hFEF;

    // Assert the reset with an edge
    // A register behind a shut clock gate sees no clock in reset, so only the
    // falling edge of its asynchronous reset clears it in simulation.
    #1;
    rst_n = 1'b0;
    repeat (20) @(negedge clk_q);
    rst_n = 1'b1;
    $display("analysis: reset released, LAG_MACS %0d", LAG_MACS);

    // Set the delay target in force
    @(posedge clk_q);
    delay_write <= 1'b1;
    delay_write_value <= 12'(setting["delay_start"]);
    @(posedge clk_q);
    delay_write <= 1'b0;

    // Prime the banks for the add rule
    if (add_rule) begin
      wait (captures == 1);
      @(posedge clk_q iff u_analyzer.update_now);
      for (int lag = 0; lag < 256; lag++) begin
        expect_equal("first pass bank", lag, bank_word(lag), {{40{expect_sum[lag][23]}}, expect_sum[lag]});
        load_bank_word(lag, case_initial[lag]);
      end
      $display("analysis: first pass checked, initial bank words loaded");
    end

    // Check the capture and the pass
    wait (measuring);
    wait (capture_busy);
    wait (!capture_busy);
    repeat (2) @(posedge clk_smp);
    check_snapshot();
    $display("analysis: snapshot checked, %0d mismatches so far", errors);
    wait (mac_done);
    repeat (2) @(posedge clk_half);
    for (int lag = 0; lag < 256; lag++) begin
      expect_equal("bank", lag, bank_word(lag), expect_bank[lag]);
    end
    $display("analysis: pass done in %0d half-rate cycles, %0d blocks, banks checked, %0d mismatches so far",
             mac_cycles, blocks_seen, errors);

    // Check the steering and the outcome at the update
    @(posedge clk_q iff u_analyzer.update_now);
    $display("analysis: update at frame cycle %0d, D 0x%03h", u_analyzer.frame_cycle, delay_target);
    if (has_divide) begin
      outcome_wrap = u_analyzer.wrap_minus ? 4'hf : (u_analyzer.wrap_plus ? 4'h1 : 4'h0);
      expect_equal("steer wrap", 0, outcome_wrap, expect_wrap);
      expect_equal("steer step", 0, u_analyzer.selected_step[13:0], expect_step);
      expect_equal("steered target", 0, u_analyzer.steered_target, expect_steered);
      expect_equal("step limit latched", 0, u_analyzer.step_limit_latched, step_limit_setting);
      expect_equal("step limited", 0, u_analyzer.selected_limited, expect_limited);
    end
    check_store();
    updates_before = update_count;
    denominators_before = skip_denom_count;
    magnitudes_before = skip_mag_count;
    late_before = skip_late_count;
    @(posedge clk_q);
    #1;
    finished = 1'b1;
    if (update_count != updates_before) begin
      outcome = "update";
    end else if (skip_denom_count != denominators_before) begin
      outcome = "skip_denom";
    end else if (skip_mag_count != magnitudes_before) begin
      outcome = "skip_mag";
    end else if (skip_late_count != late_before) begin
      outcome = "skip_late";
    end else begin
      outcome = "frozen";
    end
    compared++;
    if (outcome != expect_outcome) begin
      errors++;
      $display("analysis: MISMATCH outcome: got %s, model %s", outcome, expect_outcome);
    end
    expect_equal("target after", 0, delay_target, expect_target_after);
    expect_equal("ERROR after", 0, error_value, expect_error_after);
    expect_equal("FLAGS bit 5 after", 0, step_limited_flag, expect_limited_flag);
    $display("analysis: outcome %s, D 0x%03h, ERROR %0d, FLAGS bit 5 %0d", outcome, delay_target,
             $signed(error_value), step_limited_flag);

    // Make sure that every stage was seen
    expect_equal("blocks seen", 0, blocks_seen, 256 / LAG_MACS);
    expect_equal("windows seen", 0, windows_seen, 256 * harmonic_total);
    expect_equal("harmonics seen", 0, dft_seen, harmonic_total);
    expect_equal("phases seen", 0, cordic_seen, harmonic_total);
    expect_equal("unwrapped phases seen", 0, unwrap_seen, harmonic_total);

    foreach (mismatch_count[what]) begin
      $display("analysis: %s: %0d mismatches", what, mismatch_count[what]);
    end
    $display("analysis: %0d values compared, %0d mismatches", compared, errors);
    if (errors == 0) begin
      $display("analysis: RESULT PASS %s", case_name);
    end else begin
      $display("analysis: RESULT FAIL %s", case_name);
    end
    $finish;
  end

endmodule

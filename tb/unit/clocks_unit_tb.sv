// Clock, reset, FIFO and pass-through unit bench
`timescale 1ns / 1ps

module clocks_unit_tb;

  localparam real MODE_A_PERIOD = 7.5294;
  localparam real REF_PERIOD    = 7.2727;
  localparam real HCLK_PERIOD   = 20.0;
  localparam real SCAN_PERIOD   = 40.0;
  localparam real MIN_PULSE     = 3.3;
  localparam int  SWITCHES      = 30;

  localparam int CLOCK_FREE = 0;
  localparam int CLOCK_LOW  = 1;
  localparam int CLOCK_HIGH = 2;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_FE   = 1;
  localparam int SOURCE_REF  = 2;

  // Expected code of a queued beat
  localparam logic [1:0] CODE_EXACT  = 2'd0;
  localparam logic [1:0] CODE_EITHER = 2'd1;
  localparam logic [1:0] CODE_FOLLOW = 2'd2;

  integer seed = 1;
  int passed = 0;
  int failed = 0;

  real fe_period = MODE_A_PERIOD;
  int  fe_drive = CLOCK_FREE;
  int  ref_drive = CLOCK_FREE;

  logic fe_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic mode_select = 1'b0;
  logic code_select = 1'b0;

  logic fe_clk_tree;
  logic ref_clk_tree;
  logic hclk_tree;
  logic core_clk;
  logic fe_rst_n;
  logic core_rst_n;
  logic hclk_core_rst_n;
  logic hclk_bus_rst_n;
  logic core_source;

  logic [39:0] sym_data = '0;
  logic [7:0]  sym_phase = '0;
  logic        sym_first = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic        core_ready = 1'b0;
  logic        beat_valid;
  logic        beat_ready = 1'b1;
  logic [39:0] beat_data;
  logic [7:0]  beat_phase;
  logic        beat_first;
  logic        beat_code;

  logic [256:0] pt_in = '0;
  logic [256:0] pt_out;

  cuesta_clock_reset u_clock_reset (
    .fe_clk         (fe_clk),
    .ref_clk        (ref_clk),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_n          (rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .mode_select    (mode_select),
    .fe_clk_tree    (fe_clk_tree),
    .ref_clk_tree   (ref_clk_tree),
    .hclk_tree      (hclk_tree),
    .core_clk       (core_clk),
    .fe_rst_n       (fe_rst_n),
    .core_rst_n     (core_rst_n),
    .hclk_core_rst_n(hclk_core_rst_n),
    .hclk_bus_rst_n (hclk_bus_rst_n),
    .core_source    (core_source)
  );

  cuesta_rate_fifo u_fifo (
    .fe_clk     (fe_clk_tree),
    .fe_rst_n   (fe_rst_n),
    .sym_data   (sym_data),
    .sym_phase  (sym_phase),
    .sym_first  (sym_first),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .code_select(code_select),
    .core_ready (core_ready),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_phase (beat_phase),
    .beat_first (beat_first),
    .beat_code  (beat_code)
  );

  cuesta_pass_through u_pass_through (
    .clk   (ref_clk_tree),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

  function automatic int random_below(input int limit);
    random_below = $unsigned($random(seed)) % limit;
  endfunction

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s: %s", $time, name, detail);
    end else begin
      failed++;
      $display("[%0t] FAIL %s: %s", $time, name, detail);
    end
  endtask

  // Generate the clocks
  // Edges are placed from a running real time, so the phase between fe_clk and ref_clk drifts as in silicon. A
  // source that is held stops at its next edge, so it never gives a short pulse.
  initial begin
    real next_edge;
    next_edge = 1.0 + random_below(7000) / 1000.0;
    forever begin
      #(next_edge - $realtime);
      fe_clk = fe_drive == CLOCK_FREE ? ~fe_clk : fe_drive == CLOCK_HIGH;
      next_edge = next_edge + fe_period / 2.0;
    end
  end

  initial begin
    real next_edge;
    next_edge = 1.0 + random_below(7000) / 1000.0;
    forever begin
      #(next_edge - $realtime);
      ref_clk = ref_drive == CLOCK_FREE ? ~ref_clk : ref_drive == CLOCK_HIGH;
      next_edge = next_edge + REF_PERIOD / 2.0;
    end
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Record source edges
  real fe_rise_time = -1.0;
  real ref_rise_time = -1.0;

  always @(posedge fe_clk) begin
    fe_rise_time = $realtime;
  end

  always @(posedge ref_clk) begin
    ref_rise_time = $realtime;
  end

  // Measure core_clk pulses
  bit  pulse_monitor_on = 1'b0;
  real core_rise_time = 0.0;
  real core_fall_time = 0.0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  int  short_pulses = 0;
  int  unknown_events = 0;
  int  core_rises = 0;

  always @(posedge core_clk) begin
    if (pulse_monitor_on) begin
      if ($realtime - core_fall_time < min_low) begin
        min_low = $realtime - core_fall_time;
      end
      if ($realtime - core_fall_time < MIN_PULSE) begin
        short_pulses++;
        $display("[%0t] core_clk low for only %.3f ns", $time, $realtime - core_fall_time);
      end
    end
    core_rise_time = $realtime;
    core_rises++;
  end

  always @(negedge core_clk) begin
    if (pulse_monitor_on) begin
      if ($realtime - core_rise_time < min_high) begin
        min_high = $realtime - core_rise_time;
      end
      if ($realtime - core_rise_time < MIN_PULSE) begin
        short_pulses++;
        $display("[%0t] core_clk high for only %.3f ns", $time, $realtime - core_rise_time);
      end
    end
    core_fall_time = $realtime;
  end

  always @(core_clk) begin
    if (pulse_monitor_on && $isunknown(core_clk)) begin
      unknown_events++;
    end
  end

  // Classify each core_clk rise by its source
  int  last_rise_source = SOURCE_NONE;
  real last_rise_time = -1.0;
  bit  steady = 1'b0;
  int  steady_source = SOURCE_FE;
  int  wrong_source = 0;
  int  sourceless_rises = 0;
  bit  exit_watch = 1'b0;
  real exit_release_time = 1.0e12;

  always @(posedge core_clk) begin : classify
    real rise;
    int  source;
    rise = $realtime;
    #0.01;
    // Take a rise that both sources share to the picosecond as the selected one. Rises in the reset that follows
    // a test mode exit come from both enables at once and are judged by the exit case alone.
    if (test_mode || (exit_watch && rise <= exit_release_time)) begin
      source = SOURCE_NONE;
    end else if (fe_rise_time == rise && ref_rise_time == rise) begin
      source = steady_source;
    end else if (fe_rise_time == rise) begin
      source = SOURCE_FE;
    end else if (ref_rise_time == rise) begin
      source = SOURCE_REF;
    end else begin
      source = SOURCE_NONE;
      sourceless_rises++;
      $display("[%0t] core_clk rose with neither source", $time);
    end
    if (steady && source != steady_source) begin
      wrong_source++;
      $display("[%0t] core_clk rose from source %0d while %0d was selected", $time, source, steady_source);
    end
    last_rise_source = source;
    last_rise_time = rise;
  end

  // Check that the enables never overlap
  int enable_overlaps = 0;

  always @(u_clock_reset.u_core_mux.fe_enable or u_clock_reset.u_core_mux.ref_enable) begin
    if (u_clock_reset.u_core_mux.fe_enable === 1'b1 && u_clock_reset.u_core_mux.ref_enable === 1'b1) begin
      enable_overlaps++;
      $display("[%0t] both clock enables are high", $time);
    end
  end

  // Check that the mux control moves on scan_clk edges alone
  bit  control_watch = 1'b0;
  int  control_off_edge = 0;
  int  core_changes = 0;
  int  scan_changes = 0;
  real scan_rise_time = -1.0;
  real scan_fall_time = -1.0;

  always @(posedge scan_clk) begin
    scan_rise_time = $realtime;
  end

  always @(negedge scan_clk) begin
    scan_fall_time = $realtime;
  end

  task automatic control_moved(input string name, input bit on_fall);
    if (control_watch && $realtime != (on_fall ? scan_fall_time : scan_rise_time)) begin
      control_off_edge++;
      if (control_off_edge <= 5) begin
        $display("[%0t] %s changed off a scan_clk %s", $time, name, on_fall ? "fall" : "rise");
      end
    end
  endtask

  always @(u_clock_reset.u_core_mux.u_fe_run_sync.sync_stage) begin
    control_moved("u_fe_run_sync", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.u_fe_mode_sync.sync_stage) begin
    control_moved("u_fe_mode_sync", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.u_fe_ack_sync.sync_stage) begin
    control_moved("u_fe_ack_sync", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.u_ref_run_sync.sync_stage) begin
    control_moved("u_ref_run_sync", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.u_ref_mode_sync.sync_stage) begin
    control_moved("u_ref_mode_sync", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.u_ref_grant_sync.sync_stage) begin
    control_moved("u_ref_grant_sync", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.fe_grant) begin
    control_moved("fe_grant", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.ref_ack) begin
    control_moved("ref_ack", 1'b0);
  end

  always @(u_clock_reset.u_core_mux.fe_enable) begin
    control_moved("fe_enable", 1'b1);
  end

  always @(u_clock_reset.u_core_mux.ref_enable) begin
    control_moved("ref_enable", 1'b1);
  end

  always @(core_clk) begin
    if (control_watch) begin
      core_changes++;
    end
  end

  always @(scan_clk) begin
    if (control_watch) begin
      scan_changes++;
    end
  end

  // Read the mux synchronizers
  // Each group of three bits is {d, second stage, first stage}.
  localparam int MUX_SYNCS = 6;

  function automatic logic [3 * MUX_SYNCS - 1:0] mux_syncs();
    mux_syncs = {u_clock_reset.u_core_mux.u_ref_grant_sync.d, u_clock_reset.u_core_mux.u_ref_grant_sync.sync_stage,
                 u_clock_reset.u_core_mux.u_ref_mode_sync.d, u_clock_reset.u_core_mux.u_ref_mode_sync.sync_stage,
                 u_clock_reset.u_core_mux.u_ref_run_sync.d, u_clock_reset.u_core_mux.u_ref_run_sync.sync_stage,
                 u_clock_reset.u_core_mux.u_fe_ack_sync.d, u_clock_reset.u_core_mux.u_fe_ack_sync.sync_stage,
                 u_clock_reset.u_core_mux.u_fe_mode_sync.d, u_clock_reset.u_core_mux.u_fe_mode_sync.sync_stage,
                 u_clock_reset.u_core_mux.u_fe_run_sync.d, u_clock_reset.u_core_mux.u_fe_run_sync.sync_stage};
  endfunction

  // Give the stages that one clock edge makes from a reading
  function automatic logic [2 * MUX_SYNCS - 1:0] shifted_stages(input logic [3 * MUX_SYNCS - 1:0] syncs);
    for (int index = 0; index < MUX_SYNCS; index++) begin
      shifted_stages[index * 2 +: 2] = {syncs[index * 3], syncs[index * 3 + 2]};
    end
  endfunction

  function automatic logic [2 * MUX_SYNCS - 1:0] stages_of(input logic [3 * MUX_SYNCS - 1:0] syncs);
    for (int index = 0; index < MUX_SYNCS; index++) begin
      stages_of[index * 2 +: 2] = syncs[index * 3 +: 2];
    end
  endfunction

  // Measure core_clk phases around a test mode exit
  // Phases that end before rst_n rises are counted apart, because the specification allows them while the core is
  // held in reset. Allow 2 ps for the rounding of source edges to the time precision.
  real exit_bound = 0.0;
  int  exit_short_in_reset = 0;
  int  exit_short_released = 0;
  int  exit_unknown = 0;
  real exit_shortest_in_reset = 1.0e9;
  real exit_shortest_released = 1.0e9;

  task automatic exit_phase(input real length, input string level);
    if (exit_watch && $realtime > exit_release_time) begin
      if (length < exit_shortest_released) begin
        exit_shortest_released = length;
      end
      if (length < exit_bound - 0.002) begin
        exit_short_released++;
        $display("[%0t] core_clk %s for only %.3f ns after rst_n rose", $time, level, length);
      end
    end else if (exit_watch) begin
      if (length < exit_shortest_in_reset) begin
        exit_shortest_in_reset = length;
      end
      if (length < exit_bound - 0.002) begin
        exit_short_in_reset++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    exit_phase($realtime - core_fall_time, "low");
  end

  always @(negedge core_clk) begin
    exit_phase($realtime - core_rise_time, "high");
  end

  always @(core_clk) begin
    if (exit_watch && $isunknown(core_clk)) begin
      exit_unknown++;
    end
  end

  // Model the bin engine's ready
  int ready_delay = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      ready_delay <= 0;
    end else if (ready_delay < 40) begin
      ready_delay <= ready_delay + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Model the capture block
  // Each queued beat is {code kind, code, first, phase, data}
  logic [51:0] expected[$];
  int  offer_mode = 0;
  int  codeword_beats_left = 0;
  bit  model_open = 1'b0;
  real code_change_time = -1.0e9;
  int  transfers = 0;
  int  ready_low_cycles = 0;
  int  ready_errors = 0;

  always @(posedge fe_clk) begin : capture_model
    bit          took;
    logic [49:0] word;
    logic [1:0]  code_kind;
    took = sym_valid && sym_ready;
    if (sym_ready && (!rst_n || !core_ready)) begin
      ready_errors++;
      $display("[%0t] sym_ready high while the core is in reset or not ready", $time);
    end
    if (!sym_ready) begin
      ready_low_cycles++;
    end
    if (took) begin
      transfers++;
      word = {code_select, sym_first, sym_phase, sym_data};
      code_kind = CODE_EXACT;
      if (sym_first) begin
        model_open = 1'b1;
        if ($realtime > code_change_time && $realtime <= code_change_time + 3.0 * fe_period + 0.01) begin
          code_kind = CODE_EITHER;
        end
      end else if (model_open) begin
        code_kind = CODE_FOLLOW;
      end else begin
        word[49] = 1'b0;
      end
      expected.push_back({code_kind, word});
    end
    #0.6;
    if (took || !sym_valid) begin
      if (offer_mode == 1 || (offer_mode == 2 && random_below(10) < 7)) begin
        sym_valid = 1'b1;
        sym_data = {$random(seed), $random(seed)};
        sym_phase = random_below(256);
        if (codeword_beats_left == 0 || random_below(40) == 0) begin
          sym_first = 1'b1;
          codeword_beats_left = 1 + random_below(12);
        end else begin
          sym_first = 1'b0;
          codeword_beats_left--;
        end
      end else begin
        sym_valid = 1'b0;
      end
    end
  end

  always @(negedge rst_n) begin
    expected.delete();
    model_open = 1'b0;
  end

  // Model the decoder's side
  int  consumer_mode = 0;
  int  received = 0;
  int  fifo_errors = 0;
  bit  out_code = 1'b0;

  always @(posedge core_clk) begin : decoder_model
    logic [51:0] entry;
    if (beat_valid && beat_ready) begin
      received++;
      if (expected.size() == 0) begin
        fifo_errors++;
        $display("[%0t] FIFO gave a beat that was never taken", $time);
      end else begin
        entry = expected.pop_front();
        if ({beat_first, beat_phase, beat_data} !== entry[48:0]) begin
          fifo_errors++;
          $display("[%0t] FIFO beat %h, expected %h", $time, {beat_first, beat_phase, beat_data}, entry[48:0]);
        end
        if (entry[51:50] == CODE_EITHER) begin
          out_code = beat_code;
        end else if (entry[51:50] == CODE_FOLLOW) begin
          if (beat_code !== out_code) begin
            fifo_errors++;
            $display("[%0t] code %b within a codeword of code %b", $time, beat_code, out_code);
          end
        end else begin
          if (beat_code !== entry[49]) begin
            fifo_errors++;
            $display("[%0t] code %b, expected %b", $time, beat_code, entry[49]);
          end
          out_code = beat_code;
        end
      end
    end
    #0.3;
    if (consumer_mode == 0) begin
      beat_ready = 1'b1;
    end else if (consumer_mode == 1) begin
      beat_ready = random_below(10) < 6;
    end else begin
      beat_ready = random_below(50) < 2 ? ~beat_ready : beat_ready;
    end
  end

  // Drive and check the pass-through
  logic [256:0] pt_previous;
  logic [256:0] pt_older;
  int pt_edges = 0;
  int pt_checked = 0;
  int pt_errors = 0;

  always @(posedge ref_clk_tree) begin
    if (pt_edges >= 2) begin
      pt_checked++;
      if (pt_out !== pt_older) begin
        pt_errors++;
        if (pt_errors < 5) begin
          $display("[%0t] pt_out differs from pt_in two edges earlier", $time);
        end
      end
    end
    pt_older = pt_previous;
    pt_previous = pt_in;
    pt_edges++;
    #(0.3 + random_below(3000) / 1000.0);
    for (int word = 0; word < 9; word++) begin
      pt_in[word * 32 +: 32] = $random(seed);
    end
  end

  // Steps of the bench
  task automatic write_mode(input logic value);
    steady = 1'b0;
    @(posedge hclk);
    #1;
    mode_select = value;
  endtask

  task automatic wait_source(input logic value, input real timeout, output bit ok, output real took);
    real start;
    int  wanted;
    start = $realtime;
    wanted = value ? SOURCE_REF : SOURCE_FE;
    ok = 1'b0;
    took = timeout;
    while (!ok && ($realtime - start) < timeout) begin
      #0.25;
      if (core_source === value && last_rise_source == wanted && last_rise_time > start) begin
        ok = 1'b1;
        took = last_rise_time - start;
      end
    end
  endtask

  task automatic settle_on(input logic value, input string name, inout int errors, inout real worst);
    bit  ok;
    real took;
    steady = 1'b0;
    wait_source(value, 2000.0, ok, took);
    #400;
    if (!ok || core_source !== value || last_rise_source != (value ? SOURCE_REF : SOURCE_FE)) begin
      ok = 1'b0;
      errors++;
      $display("[%0t] %s: core_clk did not settle on source %0d", $time, name, value);
    end
    if (took > worst) begin
      worst = took;
    end
    steady_source = value ? SOURCE_REF : SOURCE_FE;
    steady = ok;
  endtask

  task automatic pulse_reset(input real length, input bit hold_mode, inout int errors);
    int rises_before;
    steady = 1'b0;
    rst_n = 1'b0;
    if (!hold_mode) begin
      mode_select = 1'b0;
    end
    #0.1;
    if (fe_rst_n !== 1'b0 || core_rst_n !== 1'b0 || hclk_core_rst_n !== 1'b0) begin
      errors++;
      $display("[%0t] a domain reset did not assert at once", $time);
    end
    if (sym_ready !== 1'b0 || beat_valid !== 1'b0) begin
      errors++;
      $display("[%0t] the FIFO ports stayed active in reset", $time);
    end
    #(30.0 - 0.1);
    rises_before = core_rises;
    #(length - 30.0);
    if (core_rises != rises_before || core_clk !== 1'b0) begin
      errors++;
      $display("[%0t] core_clk did not stop low within 30 ns of reset", $time);
    end
    rst_n = 1'b1;
  endtask

  task automatic check_release(inout int errors);
    int fe_edges;
    int hclk_edges;
    fe_edges = 0;
    hclk_edges = 0;
    fork
      begin
        while (fe_rst_n !== 1'b1) begin
          @(posedge fe_clk_tree);
          fe_edges++;
          #0.01;
        end
      end
      begin
        while (hclk_core_rst_n !== 1'b1) begin
          @(posedge hclk_tree);
          hclk_edges++;
          #0.01;
        end
      end
    join
    if (fe_edges != 2 || hclk_edges != 2) begin
      errors++;
      $display("[%0t] resets released after %0d fe_clk and %0d hclk edges", $time, fe_edges, hclk_edges);
    end
  endtask

  task automatic drain_fifo(input string name, inout int errors);
    real start;
    offer_mode = 0;
    consumer_mode = 0;
    start = $realtime;
    while ((expected.size() != 0 || sym_valid) && ($realtime - start) < 5000.0) begin
      #10;
    end
    #200;
    if (expected.size() != 0) begin
      errors++;
      $display("[%0t] %s: %0d beats never left the FIFO", $time, name, expected.size());
    end
  endtask

  int phase_errors;
  real worst_switch;

  // Start in reset
  task automatic start_up();
    int rises_before;
    phase_errors = 0;
    $display("[%0t] holding rst_n and ahb_hresetn low", $time);
    #80;
    pulse_monitor_on = 1'b1;
    core_rise_time = $realtime;
    core_fall_time = $realtime;
    rises_before = core_rises;
    #120;
    if (core_clk !== 1'b0 || core_rises != rises_before) begin
      phase_errors++;
    end
    if (fe_rst_n !== 1'b0 || core_rst_n !== 1'b0 || hclk_core_rst_n !== 1'b0 || hclk_bus_rst_n !== 1'b0) begin
      phase_errors++;
    end
    if (sym_ready !== 1'b0 || beat_valid !== 1'b0) begin
      phase_errors++;
    end
    report("reset_hold", phase_errors == 0, "core_clk stopped low and every domain reset asserted");

    phase_errors = 0;
    worst_switch = 0.0;
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    check_release(phase_errors);
    settle_on(1'b0, "reset_release", phase_errors, worst_switch);
    wait (core_rst_n === 1'b1);
    report("reset_release", phase_errors == 0, $sformatf("core_clk from fe_clk %.1f ns after release", worst_switch));
  endtask

  // Switch the core clock under traffic
  task automatic switch_sources();
    int  fifo_errors_before;
    bit  value;
    real first_write;
    offer_mode = 2;
    consumer_mode = 0;
    fifo_errors_before = fifo_errors;
    phase_errors = 0;
    worst_switch = 0.0;
    value = 1'b0;
    for (int index = 1; index <= SWITCHES; index++) begin
      #(200.0 + random_below(600000) / 1000.0);
      value = ~value;
      write_mode(value);
      if (index == 10 || index == 20) begin
        #(random_below(80000) / 1000.0);
        $display("[%0t] switch %0d: rst_n asserted during the change-over", $time, index);
        pulse_reset(100.0 + random_below(200000) / 1000.0, 1'b0, phase_errors);
        check_release(phase_errors);
        value = 1'b0;
      end
      settle_on(value, "switch", phase_errors, worst_switch);
      if (index % 5 == 0) begin
        $display("[%0t] %0d switches done, slowest change-over %.1f ns", $time, index, worst_switch);
      end
    end
    report("switch", phase_errors == 0,
           $sformatf("%0d changes of source, slowest %.1f ns", SWITCHES, worst_switch));

    // Switch with fe_clk slightly faster than ref_clk
    // This brings the rise of fe_enable closest to the fall of ref_enable in a change-over to fe_clk.
    phase_errors = 0;
    fe_period = 7.25;
    for (int index = 1; index <= 20; index++) begin
      #(200.0 + random_below(600000) / 1000.0);
      value = ~value;
      write_mode(value);
      settle_on(value, "close_rates", phase_errors, worst_switch);
    end
    fe_period = MODE_A_PERIOD;
    report("switch_close_rates", phase_errors == 0 && enable_overlaps == 0,
           $sformatf("20 changes of source with fe_clk at 7.25 ns, %0d enable overlaps", enable_overlaps));

    // Change MODE again before a change-over ends
    phase_errors = 0;
    for (int index = 1; index <= 12; index++) begin
      #(150.0 + random_below(300000) / 1000.0);
      write_mode(~value);
      repeat (random_below(4)) begin
        @(posedge hclk);
      end
      write_mode(value);
      if (random_below(2) == 1) begin
        repeat (random_below(3)) begin
          @(posedge hclk);
        end
        value = ~value;
        write_mode(value);
      end
      settle_on(value, "rapid", phase_errors, worst_switch);
    end
    report("rapid_changes", phase_errors == 0 && enable_overlaps == 0,
           $sformatf("12 MODE changes reversed within 1 to 4 hclk cycles, %0d enable overlaps", enable_overlaps));

    // Pulse rst_n at its minimum length on ref_clk
    phase_errors = 0;
    if (value == 1'b0) begin
      value = 1'b1;
      write_mode(value);
      settle_on(value, "minimum_reset", phase_errors, worst_switch);
    end
    #(random_below(50000) / 1000.0);
    pulse_reset(100.0, 1'b0, phase_errors);
    check_release(phase_errors);
    settle_on(1'b0, "minimum_reset", phase_errors, worst_switch);
    report("minimum_reset", phase_errors == 0, "100 ns rst_n while on ref_clk stops core_clk low and restarts on fe_clk");

    // Reset the mux with MODE left at ref_clk
    phase_errors = 0;
    value = 1'b1;
    write_mode(value);
    settle_on(value, "mux_reset", phase_errors, worst_switch);
    #(random_below(50000) / 1000.0);
    pulse_reset(150.0, 1'b1, phase_errors);
    check_release(phase_errors);
    settle_on(value, "mux_reset", phase_errors, worst_switch);
    report("mux_own_reset", phase_errors == 0, "rst_n stops core_clk low with MODE held at ref_clk, which returns after release");

    // Pulse ahb_hresetn alone
    phase_errors = 0;
    value = 1'b1;
    write_mode(value);
    settle_on(value, "ahb_reset", phase_errors, worst_switch);
    #(random_below(20000) / 1000.0);
    ahb_hresetn = 1'b0;
    #0.1;
    if (hclk_bus_rst_n !== 1'b0 || hclk_core_rst_n !== 1'b1 || fe_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      phase_errors++;
    end
    #40;
    ahb_hresetn = 1'b1;
    @(posedge hclk_tree);
    #0.1;
    if (hclk_bus_rst_n !== 1'b0) begin
      phase_errors++;
    end
    @(posedge hclk_tree);
    #0.1;
    if (hclk_bus_rst_n !== 1'b1) begin
      phase_errors++;
    end
    if (wrong_source != 0 || core_source !== 1'b1) begin
      phase_errors++;
    end
    report("ahb_reset_alone", phase_errors == 0, "only hclk_bus_rst_n follows ahb_hresetn, core_clk keeps its source");

    value = 1'b0;
    write_mode(value);
    settle_on(value, "ahb_reset", phase_errors, worst_switch);
    phase_errors = 0;
    drain_fifo("switch traffic", phase_errors);
    report("fifo_under_switching", phase_errors == 0 && fifo_errors == fifo_errors_before,
           $sformatf("%0d beats in order through %0d changes of source and four resets", received, SWITCHES + 35));
  endtask

  // Stream beats at equal rates
  task automatic sustained(input string name, input real period, input logic value, input bit expect_ready);
    int fifo_errors_before;
    int received_before;
    int transfers_before;
    int low_before;
    int cycles;
    int taken;
    int low;
    phase_errors = 0;
    steady = 1'b0;
    fe_period = period;
    if (mode_select !== value) begin
      write_mode(value);
    end
    settle_on(value, name, phase_errors, worst_switch);
    fifo_errors_before = fifo_errors;
    received_before = received;
    consumer_mode = 0;
    offer_mode = 1;
    repeat (64) begin
      @(posedge fe_clk);
    end
    #1;
    transfers_before = transfers;
    low_before = ready_low_cycles;
    cycles = 3000;
    repeat (cycles) begin
      @(posedge fe_clk);
    end
    #1;
    taken = transfers - transfers_before;
    low = ready_low_cycles - low_before;
    if (expect_ready && (low != 0 || taken != cycles)) begin
      phase_errors++;
    end
    if (!expect_ready && low == 0) begin
      phase_errors++;
    end
    drain_fifo(name, phase_errors);
    report(name, phase_errors == 0 && fifo_errors == fifo_errors_before,
           $sformatf("fe_clk %.2f ns, %0d of %0d cycles transferred, sym_ready low in %0d, %0d beats checked",
                     period, taken, cycles, low, received - received_before));
  endtask

  // Stream beats with gaps and back-pressure
  task automatic random_traffic(input string name, input real period, input logic value);
    int fifo_errors_before;
    int received_before;
    phase_errors = 0;
    fe_period = period;
    if (mode_select !== value) begin
      write_mode(value);
    end
    settle_on(value, name, phase_errors, worst_switch);
    fifo_errors_before = fifo_errors;
    received_before = received;
    offer_mode = 2;
    for (int block = 0; block < 6; block++) begin
      consumer_mode = block % 3;
      repeat (500) begin
        @(posedge fe_clk);
      end
    end
    drain_fifo(name, phase_errors);
    report(name, phase_errors == 0 && fifo_errors == fifo_errors_before && received > received_before + 1000,
           $sformatf("%0d beats checked", received - received_before));
  endtask

  // Change CODE between codewords and under traffic
  task automatic code_changes();
    int fifo_errors_before;
    int received_before;
    phase_errors = 0;
    fe_period = MODE_A_PERIOD;
    fifo_errors_before = fifo_errors;
    received_before = received;
    for (int index = 0; index < 8; index++) begin
      offer_mode = 0;
      wait (!sym_valid);
      repeat (5) begin
        @(posedge fe_clk);
      end
      @(posedge hclk);
      #1;
      code_select = ~code_select;
      repeat (5) begin
        @(posedge fe_clk);
      end
      offer_mode = 1 + index % 2;
      repeat (100 + random_below(100)) begin
        @(posedge fe_clk);
      end
    end
    drain_fifo("code_between", phase_errors);
    report("code_between_codewords", phase_errors == 0 && fifo_errors == fifo_errors_before,
           $sformatf("8 CODE changes, %0d beats checked", received - received_before));

    phase_errors = 0;
    fifo_errors_before = fifo_errors;
    received_before = received;
    offer_mode = 1;
    for (int index = 0; index < 40; index++) begin
      repeat (10 + random_below(60)) begin
        @(posedge hclk);
      end
      #1;
      code_select = ~code_select;
      code_change_time = $realtime;
    end
    drain_fifo("code_live", phase_errors);
    report("code_under_traffic", phase_errors == 0 && fifo_errors == fifo_errors_before,
           $sformatf("40 CODE changes, first beats more than 3 fe_clk cycles later take the new code, %0d beats",
                     received - received_before));
  endtask

  // Run every tree from scan_clk
  task automatic test_mode_checks();
    int mismatches;
    pulse_monitor_on = 1'b0;
    steady = 1'b0;
    offer_mode = 0;
    #200;
    test_mode = 1'b1;
    mismatches = 0;
    for (int sample = 0; sample < 200; sample++) begin
      #(1.0 + random_below(9000) / 1000.0);
      if (fe_clk_tree !== scan_clk || ref_clk_tree !== scan_clk || hclk_tree !== scan_clk || core_clk !== scan_clk) begin
        mismatches++;
      end
    end
    report("test_mode_clocks", mismatches == 0, $sformatf("%0d of 200 samples off scan_clk", mismatches));

    mismatches = 0;
    for (int sample = 0; sample < 8; sample++) begin
      #(10.0 + random_below(30000) / 1000.0);
      rst_n = sample[0];
      ahb_hresetn = sample[1];
      #0.1;
      if (fe_rst_n !== rst_n || core_rst_n !== rst_n || hclk_core_rst_n !== rst_n || hclk_bus_rst_n !== ahb_hresetn) begin
        mismatches++;
      end
    end
    report("test_mode_resets", mismatches == 0, $sformatf("%0d of 8 reset changes not passed straight through", mismatches));
  endtask

  // Run the mux control from scan_clk with the sources held or free
  // rst_n and MODE change at a random point of each step, at least 2 ns from a scan_clk edge. Long steps end with a
  // check of the enables, which the handshake must have brought to their settled state on scan_clk alone.
  task automatic test_mode_control(input string name, input int drive);
    int          stale;
    int          rises;
    int          clock_samples;
    int          clock_mismatches;
    int          settled_checks;
    int          settled_errors;
    int          long_step;
    logic [1:0]  inputs;
    logic [17:0] sampled;
    logic [11:0] expected_stages;
    stale = 0;
    rises = 0;
    clock_samples = 0;
    clock_mismatches = 0;
    settled_checks = 0;
    settled_errors = 0;

    // Hold or free the sources
    fe_period = MODE_A_PERIOD;
    fe_drive = drive;
    ref_drive = drive;
    #(2.0 * SCAN_PERIOD);
    @(posedge scan_clk);
    #0.1;
    control_off_edge = 0;
    core_changes = 0;
    scan_changes = 0;
    control_watch = 1'b1;

    for (int step = 0; step < 16; step++) begin
      // Change rst_n and MODE between scan_clk rises
      inputs = {step % 4 != 0, random_below(2) == 1};
      if (inputs == {rst_n, mode_select}) begin
        inputs[0] = ~inputs[0];
      end
      #(1.9 + random_below(36000) / 1000.0);
      rst_n = inputs[1];
      mode_select = inputs[0];
      long_step = step % 2 == 0;

      // Check every synchronizer at each scan_clk rise
      repeat (long_step ? 16 : 1 + random_below(3)) begin
        sampled = mux_syncs();
        clock_samples++;
        if (core_clk !== scan_clk || fe_clk_tree !== scan_clk || ref_clk_tree !== scan_clk) begin
          clock_mismatches++;
        end
        @(posedge scan_clk);
        #0.1;
        rises++;
        expected_stages = shifted_stages(sampled);
        if (stages_of(mux_syncs()) !== expected_stages) begin
          stale++;
          if (stale <= 3) begin
            $display("[%0t] mux synchronizer stages %b, expected %b", $time, stages_of(mux_syncs()), expected_stages);
          end
        end
        clock_samples++;
        if (core_clk !== 1'b1 || fe_clk_tree !== 1'b1 || ref_clk_tree !== 1'b1) begin
          clock_mismatches++;
        end
      end

      // Check the settled enables
      if (long_step) begin
        settled_checks++;
        if (u_clock_reset.u_core_mux.fe_enable !== (rst_n && !mode_select)
            || u_clock_reset.u_core_mux.ref_enable !== (rst_n && mode_select)) begin
          settled_errors++;
          $display("[%0t] with rst_n %b and MODE %b the enables are fe %b, ref %b", $time, rst_n, mode_select,
                   u_clock_reset.u_core_mux.fe_enable, u_clock_reset.u_core_mux.ref_enable);
        end
      end
    end
    control_watch = 1'b0;

    report(name, stale == 0 && control_off_edge == 0 && settled_errors == 0 && clock_mismatches == 0
           && core_changes == scan_changes && rises > 0,
           $sformatf({"%0d of %0d scan_clk rises with a synchronizer off its input, %0d control changes off scan_clk, ",
                      "%0d of %0d settled enables wrong, core_clk %0d edges for %0d of scan_clk, %0d of %0d samples off"},
                     stale, rises, control_off_edge, settled_errors, settled_checks, core_changes, scan_changes,
                     clock_mismatches, clock_samples));
  endtask

  // Leave test mode after a scan load that sets both enables
  // The load is made by depositing the chain flops of the mux, and the enables then capture it at the scan_clk
  // fall, as they do in the netlist, where they stay out of the chains. rst_n falls and test_mode follows in the
  // same low phase of scan_clk. MODE either drops with rst_n, as the register does, or stays at ref_clk. The
  // sources either run through test mode or are held low in it and start as test_mode falls.
  task automatic test_mode_exit();
    int    not_loaded;
    int    not_stopped;
    int    not_settled;
    int    settle_errors;
    int    rises_before;
    int    overlaps_before;
    int    wrong_before;
    bit    hold_mode;
    bit    sources_held;
    string sources;
    real   reset_hold;
    real   longest_hold;
    real   worst_settle;
    not_loaded = 0;
    not_stopped = 0;
    not_settled = 0;
    settle_errors = 0;
    longest_hold = 0.0;
    worst_settle = 0.0;
    exit_short_in_reset = 0;
    exit_short_released = 0;
    exit_unknown = 0;
    exit_shortest_in_reset = 1.0e9;
    exit_shortest_released = 1.0e9;
    fe_drive = CLOCK_FREE;
    ref_drive = CLOCK_FREE;

    for (int trial = 0; trial < 16; trial++) begin
      hold_mode = trial[0];
      sources_held = trial[3];
      sources = sources_held ? "starting" : "running";
      fe_period = trial[1] ? 7.25 : MODE_A_PERIOD;
      reset_hold = trial[2] ? 100.0 + random_below(200000) / 1000.0 : 100.0;
      if (reset_hold > longest_hold) begin
        longest_hold = reset_hold;
      end
      exit_bound = (fe_period < REF_PERIOD ? fe_period : REF_PERIOD) / 2.0;

      // Enter test mode under rst_n
      steady = 1'b0;
      if (!test_mode) begin
        rst_n = 1'b0;
        mode_select = 1'b0;
        #(20.0 + random_below(40000) / 1000.0);
        test_mode = 1'b1;
        #20;
      end
      rst_n = 1'b1;
      mode_select = 1'b1;
      fe_drive = sources_held ? CLOCK_LOW : CLOCK_FREE;
      ref_drive = fe_drive;

      // Load the chain flops of the mux
      repeat (2 + random_below(4)) begin
        @(posedge scan_clk);
      end
      #1;
      force u_clock_reset.u_core_mux.u_fe_run_sync.sync_stage = 2'b11;
      force u_clock_reset.u_core_mux.u_fe_mode_sync.sync_stage = 2'b00;
      force u_clock_reset.u_core_mux.u_fe_ack_sync.sync_stage = 2'b00;
      force u_clock_reset.u_core_mux.fe_grant = 1'b0;
      force u_clock_reset.u_core_mux.u_ref_run_sync.sync_stage = 2'b11;
      force u_clock_reset.u_core_mux.u_ref_mode_sync.sync_stage = 2'b11;
      force u_clock_reset.u_core_mux.u_ref_grant_sync.sync_stage = 2'b11;
      force u_clock_reset.u_core_mux.ref_ack = 1'b1;
      release u_clock_reset.u_core_mux.u_fe_run_sync.sync_stage;
      release u_clock_reset.u_core_mux.u_fe_mode_sync.sync_stage;
      release u_clock_reset.u_core_mux.u_fe_ack_sync.sync_stage;
      release u_clock_reset.u_core_mux.fe_grant;
      release u_clock_reset.u_core_mux.u_ref_run_sync.sync_stage;
      release u_clock_reset.u_core_mux.u_ref_mode_sync.sync_stage;
      release u_clock_reset.u_core_mux.u_ref_grant_sync.sync_stage;
      release u_clock_reset.u_core_mux.ref_ack;
      @(negedge scan_clk);

      // Leave test mode in the same low phase
      #(0.5 + random_below(6500) / 1000.0);
      rst_n = 1'b0;
      if (!hold_mode) begin
        mode_select = 1'b0;
      end
      #(0.5 + random_below(5000) / 1000.0);
      if (u_clock_reset.u_core_mux.fe_enable !== 1'b1 || u_clock_reset.u_core_mux.ref_enable !== 1'b1) begin
        not_loaded++;
        $display("[%0t] the load left the enables at fe %b, ref %b", $time, u_clock_reset.u_core_mux.fe_enable,
                 u_clock_reset.u_core_mux.ref_enable);
      end
      exit_release_time = 1.0e12;
      exit_watch = 1'b1;
      test_mode = 1'b0;
      fe_drive = CLOCK_FREE;
      ref_drive = CLOCK_FREE;
      $display("[%0t] exit %0d: test_mode fell with MODE %b, fe_clk %.2f ns, sources %s, rst_n held low %.1f ns after it",
               $time, trial + 1, mode_select, fe_period, sources, reset_hold);

      // Release rst_n once core_clk has stopped
      #(reset_hold - 30.0);
      rises_before = core_rises;
      #30.0;
      if (core_rises != rises_before || core_clk !== 1'b0) begin
        not_stopped++;
        $display("[%0t] core_clk did not stop low before rst_n rose", $time);
      end
      exit_release_time = $realtime;
      rst_n = 1'b1;

      // Settle on the selected source
      overlaps_before = enable_overlaps;
      settle_on(mode_select, "test_mode_exit", settle_errors, worst_settle);
      wrong_before = wrong_source + sourceless_rises;
      #500;
      if (core_rst_n !== 1'b1 || core_source !== mode_select || wrong_source + sourceless_rises != wrong_before
          || enable_overlaps != overlaps_before) begin
        not_settled++;
      end
      exit_watch = 1'b0;
      steady = 1'b0;
    end
    fe_period = MODE_A_PERIOD;

    report("test_mode_exit", not_loaded == 0 && not_stopped == 0 && not_settled == 0 && settle_errors == 0
           && exit_short_released == 0 && exit_unknown == 0,
           $sformatf({"16 exits with both enables loaded, rst_n low 100.0 to %.1f ns after; in reset %0d phases ",
                      "under the faster source's high time (shortest %.3f ns); after release %0d (shortest %.3f ns), ",
                      "%0d unknown; %0d not loaded, %0d not stopped, %0d not settled, slowest settle %.1f ns"},
                     longest_hold, exit_short_in_reset, exit_shortest_in_reset, exit_short_released,
                     exit_shortest_released, exit_unknown, not_loaded, not_stopped, not_settled + settle_errors,
                     worst_settle));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("[%0t] clocks unit bench, seed %0d", $time, seed);

    start_up();

    $display("[%0t] switching the core clock %0d times under traffic", $time, SWITCHES);
    switch_sources();

    $display("[%0t] FIFO at equal rates, core_clk from fe_clk", $time);
    sustained("fifo_mode_a_sustained", MODE_A_PERIOD, 1'b0, 1'b1);
    random_traffic("fifo_mode_a_random", MODE_A_PERIOD, 1'b0);

    $display("[%0t] FIFO across rates, core_clk from ref_clk", $time);
    sustained("fifo_mode_b_slower_fe", MODE_A_PERIOD, 1'b1, 1'b1);
    sustained("fifo_mode_b_faster_fe", 7.2, 1'b1, 1'b0);
    random_traffic("fifo_mode_b_random", REF_PERIOD, 1'b1);

    $display("[%0t] CODE changes", $time);
    fe_period = MODE_A_PERIOD;
    write_mode(1'b0);
    settle_on(1'b0, "code", phase_errors, worst_switch);
    code_changes();

    report("core_clk_pulses", short_pulses == 0 && unknown_events == 0 && sourceless_rises == 0 && wrong_source == 0
           && enable_overlaps == 0,
           $sformatf("%0d rises, shortest high %.3f ns, shortest low %.3f ns, %0d short, %0d unknown, %0d wrong source",
                     core_rises, min_high, min_low, short_pulses, unknown_events, wrong_source + sourceless_rises));
    report("sym_ready_in_reset", ready_errors == 0, "sym_ready low in reset and until the core is ready");

    test_mode_checks();

    $display("[%0t] core clock mux control on scan_clk", $time);
    test_mode_control("test_mode_control_sources_low", CLOCK_LOW);
    test_mode_control("test_mode_control_sources_high", CLOCK_HIGH);
    test_mode_control("test_mode_control_sources_free", CLOCK_FREE);

    $display("[%0t] leaving test mode after a scan load", $time);
    test_mode_exit();

    report("pass_through", pt_errors == 0 && pt_checked > 1000,
           $sformatf("%0d ref_clk edges checked, %0d mismatches", pt_checked, pt_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #3000000;
    $display("[%0t] FAIL watchdog: the bench did not finish", $time);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Core clock switching testbench

`timescale 1ns / 1ps

`ifndef CORE_CLK_NET
`define CORE_CLK_NET dut.core_clk
`endif

module switching_tb;

  localparam real FE_PERIOD = 7.5294;
  localparam real REF_PERIOD = 7.2727;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SHORTEST_PULSE = 3.3;
  localparam real STOP_LENGTH = 9.0;
  localparam int BEATS_PER_CODEWORD = 136;
  localparam int MOST_BEATS = BEATS_PER_CODEWORD * 1000;
  localparam int MOST_SWITCHES = 200;
  localparam int FEWEST_SWITCHES = 20;
  localparam int MOST_WAITS = 2000;

  localparam logic [13:0] MODE_ADDRESS = 14'h0000;
  localparam logic [13:0] STATUS_ADDRESS = 14'h000C;
  localparam logic [13:0] CODEWORDS_ADDRESS = 14'h0010;
  localparam logic [13:0] BINS_ADDRESS = 14'h2000;
  localparam int STATUS_RESET = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_SOURCE = 2;

  // The preloaded counter counts bursts of 15, which the stimulus never builds, so it must keep its value
  localparam int PRELOAD_BIN = 40;
  localparam int PRELOAD_COUNTER = 31;
  localparam logic [31:0] PRELOAD_VALUE = 32'h1357_9BDF;

  // Run settings
  int codewords = 40;
  int switches = 24;
  int seed = 1;
  string beat_file = "beats.hex";
  string bin_file = "bins.hex";
  string core_net = "core_clk";
  real limit_us = 2000.0;

  // Clocks and pins
  logic fe_clk = 0;
  logic ref_clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic ahb_hresetn = 0;

  logic [39:0] sym_data = 0;
  logic [7:0] sym_phase = 0;
  logic sym_first = 0;
  logic sym_valid = 0;
  wire sym_ready;

  logic ahb_hsel = 0;
  logic [13:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_hready;

  wire [256:0] pt_out;
  wire [7:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  cuesta_jta dut (
    .fe_clk        (fe_clk),
    .sym_data      (sym_data),
    .sym_phase     (sym_phase),
    .sym_first     (sym_first),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .ref_clk       (ref_clk),
    .pt_in         (257'd0),
    .pt_out        (pt_out),
    .hclk          (hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .rst_n         (rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk      (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Check results
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 40) $display("ERROR %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  // Clock generators
  // Outputs are sampled in the generator just before each rising edge, so that the bench reads settled values
  // with or without delays in the netlist.
  realtime fe_rise = 0;
  realtime ref_rise = 0;
  logic ready_seen = 0;
  logic hready_seen = 1;
  logic hresp_seen = 0;
  logic [31:0] hrdata_seen = 0;

  initial begin
    #1.3;
    forever begin
      ready_seen = sym_ready;
      fe_rise = $realtime;
      fe_clk = 1;
      #(FE_PERIOD / 2);
      fe_clk = 0;
      #(FE_PERIOD / 2);
    end
  end

  initial begin
    #2.9;
    forever begin
      ref_rise = $realtime;
      ref_clk = 1;
      #(REF_PERIOD / 2);
      ref_clk = 0;
      #(REF_PERIOD / 2);
    end
  end

  initial begin
    #4.1;
    forever begin
      hready_seen = ahb_hreadyout;
      hresp_seen = ahb_hresp;
      hrdata_seen = ahb_hrdata;
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Phase of ref_clk after fe_clk, in ns
  function automatic real source_phase();
    real offset;
    offset = ref_rise - fe_rise;
    while (offset < 0) offset += FE_PERIOD;
    while (offset >= FE_PERIOD) offset -= FE_PERIOD;
    return offset;
  endfunction

  // Symbol source
  logic [48:0] beat_memory [0:MOST_BEATS - 1];
  int beat_count = 0;
  int next_beat = 0;
  bit traffic_on = 0;
  bit offered = 0;

  always @(posedge fe_clk) begin
    if (offered && ready_seen && rst_n) next_beat++;
  end

  always @(negedge fe_clk) begin
    offered = traffic_on && next_beat < beat_count;
    if (offered) begin
      sym_valid = 1;
      sym_first = beat_memory[next_beat][48];
      sym_phase = beat_memory[next_beat][47:40];
      sym_data = beat_memory[next_beat][39:0];
    end else begin
      sym_valid = 0;
      sym_first = 1'($random(seed));
      sym_phase = 8'($random(seed));
      sym_data = {8'($random(seed)), 32'($random(seed))};
    end
  end

  // Core clock pulse monitor
  bit monitor_on = 0;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int runts = 0;
  int unknowns = 0;
  int switch_index = -1;
  realtime switch_time [0:MOST_SWITCHES - 1];
  real switch_phase [0:MOST_SWITCHES - 1];
  realtime switch_stop [0:MOST_SWITCHES - 1];
  realtime switch_high_before [0:MOST_SWITCHES - 1];
  realtime switch_high_after [0:MOST_SWITCHES - 1];
  bit switch_traffic [0:MOST_SWITCHES - 1];
  realtime last_high = 0;
  bit after_stop = 0;

  // A level seen before the monitor started has no start time (negative) and is not measured
  always @(`CORE_CLK_NET) begin
    if (monitor_on) begin
      if (`CORE_CLK_NET === 1'b1 && last_fall < 0) begin
        last_rise = $realtime;
      end else if (`CORE_CLK_NET === 1'b0 && last_rise < 0) begin
        last_fall = $realtime;
      end else if (`CORE_CLK_NET === 1'b1) begin
        if ($realtime - last_fall < shortest_low) shortest_low = $realtime - last_fall;

        // Keep the high pulses on either side of the stop that a switch makes
        if ($realtime - last_fall > STOP_LENGTH && switch_index >= 0) begin
          switch_stop[switch_index] += $realtime - last_fall;
          switch_high_before[switch_index] = last_high;
          after_stop = 1;
        end

        if ($realtime - last_fall < SHORTEST_PULSE) begin
          runts++;
          fail($sformatf("core_clk low for %0.3f ns", $realtime - last_fall));
        end
        last_rise = $realtime;
      end else if (`CORE_CLK_NET === 1'b0) begin
        if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
        last_high = $realtime - last_rise;
        if (after_stop && switch_index >= 0) switch_high_after[switch_index] = last_high;
        after_stop = 0;
        if ($realtime - last_rise < SHORTEST_PULSE) begin
          runts++;
          fail($sformatf("core_clk high for %0.3f ns", $realtime - last_rise));
        end
        last_fall = $realtime;
      end else begin
        unknowns++;
        fail($sformatf("core_clk is %b", `CORE_CLK_NET));
      end
    end
  end

  // AHB-Lite master
  // Inputs change at the falling hclk edge, 10 ns after the rising one, as the pin budget allows.
  task automatic ahb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);

    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    @(posedge hclk);
    while (!hready_seen && waits < MOST_WAITS) begin
      waits++;
      @(posedge hclk);
    end
    rdata = hrdata_seen;
    error = hresp_seen || !hready_seen;
  endtask

  task automatic ahb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error) fail($sformatf("write of %08h to 0x%04h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [13:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'd0, data, error);
    if (error) fail($sformatf("read of 0x%04h got ERROR", address));
  endtask

  // Read counters first to first + count - 1 with back-to-back transfers, each address phase in the last data cycle
  // of the transfer before it
  logic [31:0] read_back [0:2047];

  task automatic ahb_read_counters(input int first, input int count);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = BINS_ADDRESS + 14'(4 * first);
    ahb_hwrite = 0;
    @(posedge hclk);
    for (int i = 0; i < count; i++) begin
      @(negedge hclk);
      if (i + 1 < count) begin
        ahb_haddr = BINS_ADDRESS + 14'(4 * (first + i + 1));
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
      end
      waits = 0;
      @(posedge hclk);
      while (!hready_seen && waits < MOST_WAITS) begin
        waits++;
        @(posedge hclk);
      end
      read_back[first + i] = hrdata_seen;
      if (hresp_seen || !hready_seen) fail($sformatf("read of counter %0d got ERROR", first + i));
    end
  endtask

  function automatic logic [13:0] bin_address(input int bin, input int counter);
    return BINS_ADDRESS + 14'(128 * bin + 4 * counter);
  endfunction

  // Poll STATUS until one bit reads the given value
  task automatic wait_status(input int bit_index, input bit value, input int most_reads, output bit seen);
    logic [31:0] status;
    seen = 0;
    for (int i = 0; i < most_reads && !seen; i++) begin
      ahb_read(STATUS_ADDRESS, status);
      seen = status[bit_index] == value;
    end
  endtask

  // Expected counters from the reference model
  logic [31:0] expected [0:2047];
  logic [31:0] preload_expected;

  // Run
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    bit seen;
    bit mode;
    realtime wait_time;
    realtime traffic_start;
    int compared;
    int mismatches;
    int count;

    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("beats=%s", beat_file));
    void'($value$plusargs("bins=%s", bin_file));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("core_net=%s", core_net));
    if (switches > MOST_SWITCHES) switches = MOST_SWITCHES;
    beat_count = codewords * BEATS_PER_CODEWORD;

    // Load the stimulus and the expected bins
    for (int i = 0; i < 2048; i++) expected[i] = 32'hxxxx_xxxx;
    $readmemh(beat_file, beat_memory, 0, beat_count - 1);
    $readmemh(bin_file, expected);
    if (beat_memory[beat_count - 1] === 49'bx || expected[2047] === 32'bx) begin
      fail($sformatf("stimulus %s or expected bins %s incomplete", beat_file, bin_file));
      $display("SWITCHING FAIL");
      $finish;
    end
    preload_expected = expected[32 * PRELOAD_BIN + PRELOAD_COUNTER] + PRELOAD_VALUE;
    $display("%0d codewords from %s, %0d switches, seed %0d", codewords, beat_file, switches, seed);

`ifdef SDF
    $sdf_annotate(`SDF, dut);
    $display("delays annotated from %s", `SDF);
`endif

    // Reset both domains, then wait for the clear after reset
    #150;
    ahb_hresetn = 1;
    #40;
    rst_n = 1;
    #100;
    wait_status(STATUS_RESET, 0, 100, seen);
    if (!seen) fail("STATUS.RESET stayed high");
    wait_status(STATUS_CLEARING, 0, 200, seen);
    if (!seen) fail("the clear after reset did not end");
    ahb_read(MODE_ADDRESS, data);
    mode = data[0];
    if (mode != 0) fail($sformatf("MODE reads %0d after reset", data));
    $display("%10.3f us  reset done, core_clk from fe_clk, monitor on net %s", $realtime / 1000.0, core_net);
    last_rise = -1;
    last_fall = -1;
    monitor_on = 1;

    // Preload one counter that no codeword touches, to read it during the switches
    ahb_write(bin_address(PRELOAD_BIN, PRELOAD_COUNTER), PRELOAD_VALUE);
    ahb_read(bin_address(PRELOAD_BIN, PRELOAD_COUNTER), data);
    if (data !== PRELOAD_VALUE) fail($sformatf("preloaded counter reads %08h", data));

    // Start the traffic and let the FIFO fill
    traffic_on = 1;
    traffic_start = $realtime;
    while (next_beat < 2 * BEATS_PER_CODEWORD) @(posedge fe_clk);
    $display("%10.3f us  traffic running, %0d beats taken", $realtime / 1000.0, next_beat);

    // Switch the core clock source at random moments
    for (int i = 0; i < switches; i++) begin
      wait_time = 150.0 + $unsigned($random(seed)) % 500 + ($unsigned($random(seed)) % 1000) / 1000.0;
      #(wait_time);
      mode = !mode;
      switch_high_before[i] = 0;
      switch_high_after[i] = 0;
      switch_stop[i] = 0;
      switch_traffic[i] = next_beat < beat_count;
      ahb_write(MODE_ADDRESS, {31'd0, mode});
      switch_index = i;
      switch_time[i] = $realtime;
      switch_phase[i] = source_phase();

      // Read a counter while the mux changes over
      ahb_read(bin_address(PRELOAD_BIN, PRELOAD_COUNTER), data);
      if (data !== preload_expected)
        fail($sformatf("counter read during switch %0d returned %08h, expected %08h", i, data, preload_expected));

      wait_status(STATUS_SOURCE, mode, 100, seen);
      if (!seen) fail($sformatf("STATUS.SOURCE did not follow MODE %0d at switch %0d", mode, i));
      if (i % 4 == 3)
        $display("%10.3f us  %0d switches, %0d of %0d beats taken", $realtime / 1000.0, i + 1, next_beat, beat_count);
    end

    // Let the traffic finish and wait for every codeword in CODEWORDS
    while (next_beat < beat_count) @(posedge fe_clk);
    $display("%10.3f us  all %0d beats taken, %0.1f us after traffic started", $realtime / 1000.0, beat_count,
             ($realtime - traffic_start) / 1000.0);
    count = 0;
    for (int i = 0; i < 400 && count < codewords; i++) begin
      ahb_read(CODEWORDS_ADDRESS, data);
      count = data;
    end
    if (count != codewords) fail($sformatf("CODEWORDS reads %0d after %0d codewords", count, codewords));
    else $display("%10.3f us  CODEWORDS reads %0d, no codeword lost", $realtime / 1000.0, count);
    switch_index = -1;

    // Read every counter of every bin and compare
    compared = 0;
    mismatches = 0;
    for (int bin = 0; bin < 64; bin++) begin
      ahb_read_counters(32 * bin, 32);
      for (int counter = 0; counter < 32; counter++) begin
        data = read_back[32 * bin + counter];
        compared++;
        if (bin == PRELOAD_BIN && counter == PRELOAD_COUNTER) begin
          if (data !== preload_expected) begin
            mismatches++;
            fail($sformatf("bin %0d counter %0d is %08h, expected %08h", bin, counter, data, preload_expected));
          end
        end else if (data !== expected[32 * bin + counter]) begin
          mismatches++;
          fail($sformatf("bin %0d counter %0d is %0d, the reference model gives %0d", bin, counter, data,
                         expected[32 * bin + counter]));
        end
      end
      if (bin % 16 == 15) $display("%10.3f us  bins 0 to %0d read, %0d counters differ", $realtime / 1000.0, bin, mismatches);
    end
    monitor_on = 0;

    // Report the switches
    $display("switch  time (us)  ref_clk after fe_clk (ns)  to mode  core_clk stopped (ns)  high before (ns)  high after (ns)");
    count = 0;
    for (int i = 0; i < switches; i++) begin
      $display("%6d %10.3f %26.3f %8s %22.1f %17.3f %16.3f", i, switch_time[i] / 1000.0, switch_phase[i],
               i % 2 == 0 ? "B" : "A", switch_stop[i], switch_high_before[i], switch_high_after[i]);
      if (switch_traffic[i]) count++;
      if (switch_stop[i] == 0) fail($sformatf("no stop of core_clk seen at switch %0d", i));
    end
    if (count < FEWEST_SWITCHES) fail($sformatf("only %0d switches under traffic", count));
    $display("switches %0d, %0d under traffic", switches, count);
    $display("shortest core_clk high pulse %0.3f ns, low pulse %0.3f ns, limit %0.1f ns, %0d short, %0d unknown",
             shortest_high, shortest_low, SHORTEST_PULSE, runts, unknowns);
    $display("bins: %0d counters compared with the reference model, %0d differ", compared, mismatches);
    $display("codewords: %0d sent", codewords);
    if (failures == 0) $display("SWITCHING PASS");
    else $display("SWITCHING FAIL (%0d errors)", failures);
    $finish;
  end

  // Start values of the flops without a reset
`ifdef FLOP_INIT
`include "switching_flop_init.svh"
`endif

  // Stop a run that hangs
  initial begin
    #1;
    #(limit_us * 1000.0 - 1);
    fail($sformatf("run did not finish in %0.0f us", limit_us));
    $display("SWITCHING FAIL (%0d errors)", failures);
    $finish;
  end

endmodule

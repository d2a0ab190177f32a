// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_LENGTH = 4096;
  localparam int MOST_CYCLES = 4 * (MOST_LENGTH + 32);
  localparam realtime PERIOD = 40.0;
  localparam int MOST_REPORTS = 5;

  // Source clock cases
  localparam int CASES = 3;
  localparam int FREE_RUNNING = 0;
  localparam int STOPPED_LOW = 1;
  localparam int STOPPED_HIGH = 2;

  // Source clock waveforms
  // The source rates are 85/16 and 11/2 times the scan_clk rate, so their edges fall on a fixed set of offsets
  // from the scan_clk edges. Each phase is a quarter of that spacing, which keeps every fe_clk edge at least 117 ps
  // and every ref_clk edge at least 909 ps away from a scan_clk edge.
  localparam realtime FE_HALF = 500.0 / 132.8125;
  localparam realtime REF_HALF = 500.0 / 137.5;
  localparam realtime FE_PHASE = PERIOD / 85 / 4;
  localparam realtime REF_PHASE = PERIOD / 11 / 4;
  localparam realtime LEAST_SEPARATION = 0.1;

  // Clocks and static inputs
  logic scan_clk = 0;
  logic fe_clk = 0;
  logic ref_clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic ahb_hresetn = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;

  wire sym_ready;
  wire [256:0] pt_out;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  // hclk stays low, since every hclk flop runs from its test mux.
  cuesta_jta dut (
    .fe_clk       (fe_clk),
    .sym_data     (40'd0),
    .sym_phase    (8'd0),
    .sym_first    (1'b0),
    .sym_valid    (1'b0),
    .sym_ready    (sym_ready),
    .ref_clk      (ref_clk),
    .pt_in        (257'd0),
    .pt_out       (pt_out),
    .hclk         (hclk),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (14'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd0),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready   (1'b1),
    .ahb_hwdata   (32'd0),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .rst_n        (rst_n),
    .ahb_hresetn  (ahb_hresetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [CHAINS-1:0] applied [MOST_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int given_length;
  int given_invert;
  int longest;
  int segment;
  int cycles;
  int chains_passed;
  int passed;
  int failed;
  string verdict;
  string sources;
  bit clocks_held;

  // Source clock state
  bit sources_free = 0;
  int fe_index = 0;
  int ref_index = 0;
  int fe_edges = 0;
  int ref_edges = 0;
  realtime nearest = PERIOD;

  // Measure the distance to the nearest scan_clk edge, every one of which falls on a multiple of PERIOD / 2
  function automatic realtime scan_edge_distance(realtime moment);
    realtime offset;
    offset = moment - (PERIOD / 2) * $floor(moment / (PERIOD / 2));
    return (offset < PERIOD / 4) ? offset : PERIOD / 2 - offset;
  endfunction

  // Run fe_clk on its own time base
  always begin
    #(FE_PHASE + fe_index * FE_HALF - $realtime);
    if (sources_free && fe_clk !== fe_index[0]) begin
      fe_clk = fe_index[0];
      fe_edges++;
      if (scan_edge_distance($realtime) < nearest) begin
        nearest = scan_edge_distance($realtime);
      end
    end
    fe_index++;
  end

  // Run ref_clk on its own time base
  always begin
    #(REF_PHASE + ref_index * REF_HALF - $realtime);
    if (sources_free && ref_clk !== ref_index[0]) begin
      ref_clk = ref_index[0];
      ref_edges++;
      if (scan_edge_distance($realtime) < nearest) begin
        nearest = scan_edge_distance($realtime);
      end
    end
    ref_index++;
  end

  // Set the source clocks for one case
  task automatic set_sources(input int index);
    fe_edges = 0;
    ref_edges = 0;
    nearest = PERIOD;
    sources_free = (index == FREE_RUNNING);
    if (index != FREE_RUNNING) begin
      fe_clk = (index == STOPPED_HIGH);
      ref_clk = (index == STOPPED_HIGH);
    end
  endtask

  // Name a case
  function automatic string case_name(int index);
    case (index)
      FREE_RUNNING: return "free_running";
      STOPPED_LOW: return "stopped_low";
      default: return "stopped_high";
    endcase
  endfunction

  // Pick the next bit
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] next;
    if (cycle < segment || cycle >= 3 * segment) begin
      next = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      lfsr[chain] = next;
      return next[0];
    end
    return cycle < 2 * segment;
  endfunction

  // Flush every chain once and judge the case
  task automatic flush(input int index);
    string name;
    name = case_name(index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // Shift every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Compare the bit from one length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = applied[cycle - length[chain]][chain] ^ invert[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MOST_REPORTS) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      // Apply the next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[cycle][chain] = pattern_bit(chain, cycle);
      end
      scan_in = applied[cycle];

      #(PERIOD / 2) scan_clk = 1;
      #(PERIOD / 2) scan_clk = 0;

      // Report progress at each segment
      if ((cycle + 1) % segment == 0) begin
        $display("  %s: %0d of %0d cycles shifted, %0d bits compared on chain 0",
                 name, cycle + 1, cycles, compared[0]);
        $fflush();
      end
    end

    // Judge each chain
    chains_passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 2 * length[chain]) begin
        chains_passed++;
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
      end
      $display("%s chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown",
               verdict, chain, length[chain], compared[chain], mismatches[chain], unknowns[chain]);
    end

    // Confirm that the sources did what the case says
    if (index == FREE_RUNNING) begin
      clocks_held = fe_edges > 2 * cycles && ref_edges > 2 * cycles && nearest >= LEAST_SEPARATION;
      sources = $sformatf("fe_clk %0d edges, ref_clk %0d edges, nearest %0.3f ns from a scan_clk edge",
                          fe_edges, ref_edges, nearest);
    end else begin
      clocks_held = fe_edges == 0 && ref_edges == 0 && fe_clk === (index == STOPPED_HIGH) &&
                    ref_clk === (index == STOPPED_HIGH);
      sources = $sformatf("fe_clk %b and ref_clk %b, %0d edges", fe_clk, ref_clk, fe_edges + ref_edges);
    end

    // Judge the case
    if (chains_passed == CHAINS && clocks_held) begin
      passed++;
      verdict = "PASS";
    end else begin
      failed++;
      verdict = "FAIL";
    end
    $display("%s case %s: %0d of %0d chains, %s", verdict, name, chains_passed, CHAINS, sources);
    $fflush();
  endtask

  int first_case;
  int last_case;
  int given_case;

  initial begin
    // Read the traced lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("FAIL no length or polarity given for chain %0d", chain);
        $display("0 passed, %0d failed", CASES);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1 || length[chain] > MOST_LENGTH) begin
        $display("FAIL chain %0d length %0d is out of range", chain, length[chain]);
        $display("0 passed, %0d failed", CASES);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Size the four segments
    segment = longest + 32;
    cycles = 4 * segment;
    $display("Shifting %0d cycles at %0.1f ns in each case: random, all ones, all zeros, random, %0d cycles each",
             cycles, PERIOD, segment);

    // Reset with test_mode high
    set_sources(FREE_RUNNING);
    repeat (4) begin
      #(PERIOD / 2) scan_clk = 1;
      #(PERIOD / 2) scan_clk = 0;
    end
    rst_n = 1;
    ahb_hresetn = 1;
    #(PERIOD / 2);

    // Flush once per source clock case, or in the one case that +case= names
    // The run script starts one simulation a case side by side; each starts from the same reset.
    passed = 0;
    failed = 0;
    first_case = 0;
    last_case = CASES - 1;
    if ($value$plusargs("case=%d", given_case)) begin
      if (given_case < 0 || given_case >= CASES) begin
        $display("FAIL case %0d does not exist", given_case);
        $display("0 passed, 1 failed");
        $finish;
      end
      first_case = given_case;
      last_case = given_case;
    end
    for (int index = first_case; index <= last_case; index++) begin
      set_sources(index);
      if (index == FREE_RUNNING) begin
        $display("Case %s: fe_clk at 132.8125 MHz and ref_clk at 137.5 MHz", case_name(index));
      end else if (index == STOPPED_LOW) begin
        $display("Case %s: fe_clk and ref_clk held low", case_name(index));
      end else begin
        $display("Case %s: fe_clk and ref_clk held high", case_name(index));
      end
      $fflush();
      flush(index);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_LENGTH = 4096;
  localparam int MOST_CYCLES = 4 * (MOST_LENGTH + 32);
  localparam realtime PERIOD = 40.0;
  localparam int MOST_REPORTS = 5;

  // Clocks and static inputs
  logic scan_clk = 0;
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

  // The core clock mux keeps its own synchronizers on the raw source pins, so the tester drives fe_clk and ref_clk
  // with the scan_clk waveform during shift. hclk stays low, since every hclk flop runs from its test mux.
  wire fe_clk = scan_clk;
  wire ref_clk = scan_clk;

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
  int passed;
  int failed;
  string verdict;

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

  initial begin
    // Read the traced lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("FAIL no length or polarity given for chain %0d", chain);
        $display("0 passed, %0d failed", CHAINS);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1 || length[chain] > MOST_LENGTH) begin
        $display("FAIL chain %0d length %0d is out of range", chain, length[chain]);
        $display("0 passed, %0d failed", CHAINS);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // Size the four segments
    segment = longest + 32;
    cycles = 4 * segment;
    $display("Shifting %0d cycles at %0.1f ns: random, all ones, all zeros, random, %0d cycles each",
             cycles, PERIOD, segment);

    // Reset with test_mode high
    repeat (4) begin
      #(PERIOD / 2) scan_clk = 1;
      #(PERIOD / 2) scan_clk = 0;
    end
    rst_n = 1;
    ahb_hresetn = 1;
    #(PERIOD / 2);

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
        $display("  %0d cycles shifted, %0d bits compared so far on chain 0", cycle + 1, compared[0]);
      end
    end

    // Judge each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 2 * length[chain]) begin
        passed++;
        verdict = "PASS";
      end else begin
        failed++;
        verdict = "FAIL";
      end
      $display("%s chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown",
               verdict, chain, length[chain], compared[chain], mismatches[chain], unknowns[chain]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

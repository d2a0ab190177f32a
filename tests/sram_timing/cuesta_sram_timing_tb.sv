// SRAM wrapper latency and spacing

module cuesta_sram_timing_tb;

  import cuesta_ref_pkg::*;
  import cuesta_bench_pkg::*;
  import cuesta_bin_model_pkg::*;

  localparam int MULTIPLIERS = 24;
  localparam int BANKS = 8;
  localparam realtime MODE_A_PERIOD = 7.5294;
  localparam realtime REF_PERIOD = 7.2727;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime WATCHDOG = 2_000_000.0;

  // Latency limits
  // The budget at the SRAM totals 243 cycles at 24 multipliers and 213 at 48. The decoder alone takes 209 cycles
  // for RS(544,514) at 24 multipliers, from the last beat out of the FIFO to the last update taken, and a codeword
  // with 16 updates must reach exactly that figure.
  localparam int SRAM_BUDGET = (MULTIPLIERS >= 48) ? 213 : 243;
  localparam int DECODER_LATENCY = 209;
  localparam int BINS_LIMIT = 265;

  // Bank pipeline depth, update taken to SRAM write
  localparam int BANK_DEPTH = 4;

  // Cycles the bench expects between the last beat at the pins and the head write
  // These are measured values, since only a budget is stated for the latency at the SRAM. They are kept so that a
  // change of pipeline depth fails here, and SHORT_BY lowers them to show that failure.
`ifndef SHORT_BY
  `define SHORT_BY 0
`endif
  localparam int EXPECTED_HEAD_544 = 203 - `SHORT_BY;
  localparam int EXPECTED_HEAD_528 = 167 - `SHORT_BY;

  // Clocks
  logic fe_clk = 0;
  logic ref_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  // Resets and static inputs
  logic rst_n = 0;
  logic ahb_hresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [256:0] pt_in = 0;

  // Pins
  wire [39:0] sym_data;
  wire [7:0] sym_phase;
  wire sym_first;
  wire sym_valid;
  wire sym_ready;
  wire [256:0] pt_out;
  wire ahb_hsel;
  wire [13:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [2:0] ahb_hburst;
  wire [3:0] ahb_hprot;
  wire ahb_hmastlock;
  wire [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  // Run settings
  int code = 0;
  int total = 210;
  int length = 544;
  int cycles_per_codeword = 136;
  int expected_head = EXPECTED_HEAD_544;
  bin_model model;
  int failures = 0;

  cuesta_jta #(
    .MULTIPLIERS(MULTIPLIERS)
  ) dut (
    .fe_clk        (fe_clk),
    .sym_data      (sym_data),
    .sym_phase     (sym_phase),
    .sym_first     (sym_first),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .ref_clk       (ref_clk),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .hclk          (hclk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .rst_n         (rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cuesta_symbol_source u_source (
    .fe_clk    (fe_clk),
    .rst_n     (rst_n),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .sym_phase (sym_phase),
    .sym_first (sym_first),
    .sym_valid (sym_valid)
  );

  cuesta_ahb_master u_master (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Clock generators

  initial begin
    #1.3;
    forever begin
      fe_clk = 1;
      #(MODE_A_PERIOD / 2);
      fe_clk = 0;
      #(MODE_A_PERIOD / 2);
    end
  end

  initial begin
    #2.9;
    forever begin
      ref_clk = 1;
      #(REF_PERIOD / 2);
      ref_clk = 0;
      #(REF_PERIOD / 2);
    end
  end

  initial begin
    #4.1;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Reporting

  function automatic void note(string text);
    $display("%10.3f us  sram_timing: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 30) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic longint picoseconds(realtime moment);
    return longint'(moment * 1000.0 + 0.5);
  endfunction

  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish in time");
    $display("SRAM TIMING FAIL");
    $finish;
  end

  // Number the core_clk edges
  // Edges are keyed by time, because in mode A a core_clk edge and the fe_clk edge that gates it share a time
  // step but not a delta cycle, and a counter read at the fe_clk edge could be on either side of it.
  longint core_edges = 0;
  longint core_edge_at[longint];

  always @(posedge dut.core_clk) begin
    core_edges++;
    core_edge_at[picoseconds($realtime)] = core_edges;
  end

  // Watch the symbol pins
  // sym_ready is sampled at the falling edge, where it is stable, and the rest at the rising edge, since the
  // source drives them at the falling edge.
  bit watching = 0;
  bit pin_ready = 0;
  bit pin_open = 0;
  int pin_beats = 0;
  longint pin_last_edge[$];

  always @(negedge fe_clk) begin
    pin_ready = sym_ready;
  end

  always @(posedge fe_clk) begin
    if (watching && rst_n && sym_valid && pin_ready) begin
      if (sym_first) begin
        pin_open = 1;
        pin_beats = 0;
      end
      if (pin_open) begin
        pin_beats++;
        if (pin_beats == length / 4) begin
          pin_last_edge.push_back(picoseconds($realtime));
          pin_open = 0;
        end
      end
    end
  end

  // Watch the decoder ports
  // The decoder's own latency is stated from the last beat out of the FIFO to the last update taken by the bins,
  // so both ends are watched as well.
  bit decoder_open = 0;
  int decoder_beats = 0;
  longint decoder_last_beat[$];
  longint decoder_last_update[$];

  always @(negedge dut.core_clk) begin
    if (watching && dut.beat_valid && dut.beat_ready) begin
      if (dut.beat_first) begin
        decoder_open = 1;
        decoder_beats = 0;
      end
      if (decoder_open) begin
        decoder_beats++;
        if (decoder_beats == length / 4) begin
          decoder_last_beat.push_back(core_edges + 1);
          decoder_open = 0;
        end
      end
    end
    if (watching && dut.upd_valid && dut.upd_ready && dut.upd_last) decoder_last_update.push_back(core_edges + 1);
  end

  // Watch the eight SRAM wrappers
  // Pins are sampled at the falling edge and belong to the next rising edge, where the macro takes them.
  typedef struct {
    int bank;
    int address;
    longint edge_number;
  } access_t;

  access_t writes[$];
  access_t reads[$];
  int clear_writes = 0;

  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0][7:0] write_address;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][7:0] read_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_watch
    assign write_enable[b] = dut.u_bins.g_bank[b].u_bank.u_sram.write_enable;
    assign write_address[b] = dut.u_bins.g_bank[b].u_bank.u_sram.write_address;
    assign read_enable[b] = dut.u_bins.g_bank[b].u_bank.u_sram.read_enable;
    assign read_address[b] = dut.u_bins.g_bank[b].u_bank.u_sram.read_address;
  end

  always @(negedge dut.core_clk) begin
    access_t access;
    for (int b = 0; b < BANKS; b++) begin
      access.bank = b;
      access.edge_number = core_edges + 1;
      if (write_enable[b] === 1'b1) begin
        access.address = int'(write_address[b]);
        if (watching) writes.push_back(access);
        else clear_writes++;
      end
      if (watching && read_enable[b] === 1'b1) begin
        access.address = int'(read_address[b]);
        reads.push_back(access);
      end
    end
  end

  // Codeword building

  function automatic void scattered_positions(int count, ref int positions[$]);
    bit used[int];
    int position;
    positions.delete();
    while (positions.size() < count) begin
      position = $urandom_range(0, length - 1);
      if (!used.exists(position)) begin
        used[position] = 1;
        positions.push_back(position);
      end
    end
  endfunction

  // Runs of one to five symbols with one to eight clean symbols between them
  function automatic void burst_positions(int count, ref int positions[$]);
    int position;
    int run;
    positions.delete();
    position = $urandom_range(0, length - 14 * count - 1);
    while (positions.size() < count) begin
      run = $urandom_range(1, 5);
      for (int j = 0; j < run && positions.size() < count; j++) positions.push_back(position + j);
      position += run + $urandom_range(1, 8);
    end
  endfunction

  // Single errors two positions apart, so every error is its own run and the codeword has the most updates
  function automatic void isolated_positions(int count, ref int positions[$]);
    int position;
    positions.delete();
    position = $urandom_range(0, length - 2 * count - 1);
    for (int i = 0; i < count; i++) positions.push_back(position + 2 * i);
  endfunction

  function automatic void push_codeword(int index);
    word_t word;
    int positions[$];
    int strength;
    int roll;
    int expected;
    strength = code_strength(code);
    foreach (word[i]) word[i] = 0;
    for (int degree = code_parity(code); degree < length; degree++) word[degree] = $urandom_range(0, 1023);
    reed_solomon::encode(code, word);

    // Pick the error pattern
    roll = $urandom_range(0, 99);
    if (index % 10 == 3) begin
      isolated_positions(strength, positions);
      expected = strength;
    end else if (roll < 15) begin
      positions.delete();
      expected = 0;
    end else if (roll < 50) begin
      expected = $urandom_range(1, strength);
      scattered_positions(expected, positions);
    end else if (roll < 80) begin
      expected = $urandom_range(1, strength);
      burst_positions(expected, positions);
    end else begin
      scattered_positions($urandom_range(strength + 1, strength + 12), positions);
      expected = -1;
    end
    foreach (positions[i]) word[positions[i]] ^= reed_solomon::random_symbol();

    void'(u_source.push_codeword(word, code, $urandom_range(0, 255), index, expected, 0));
  endfunction

  // Register access

  task automatic register_read(bit [13:0] address, output bit [31:0] data);
    response_t response;
    u_master.transfer(read_request(address), response);
    data = response.rdata;
    if (response.dropped || response.error) fail($sformatf("read of 0x%04h got no OKAY response", address));
  endtask

  task automatic register_write(bit [13:0] address, bit [31:0] data);
    response_t response;
    u_master.transfer(write_request(address, data), response);
    if (response.dropped || response.error) fail($sformatf("write of 0x%04h got no OKAY response", address));
  endtask

  // Figures

  longint head_edge[$];
  longint tail_edge[$];
  longint last_beat_edge[$];

  // Pair every write with its codeword, in codeword order
  task automatic match_writes();
    int next;
    int bank;
    int head_address;
    int left[int];
    int address;
    next = 0;
    for (int i = 0; i < total; i++) begin
      bank = model.records[i].bin >> 3;
      left.delete();
      for (int u = 0; u < model.records[i].updates; u++) begin
        address = 32 * (model.records[i].bin & 7) + model.records[i].counters[u];
        if (left.exists(address)) left[address]++;
        else left[address] = 1;
      end
      head_address = 32 * (model.records[i].bin & 7) + model.records[i].counters[0];

      for (int u = 0; u < model.records[i].updates; u++) begin
        if (next >= writes.size()) begin
          fail($sformatf("codeword %0d: update %0d of %0d was never written", i, u + 1, model.records[i].updates));
          return;
        end
        if (writes[next].bank != bank || !left.exists(writes[next].address) || left[writes[next].address] == 0) begin
          fail($sformatf("codeword %0d: write to bank %0d word %0d at edge %0d is not one of its updates (bank %0d)",
                         i, writes[next].bank, writes[next].address, writes[next].edge_number, bank));
          return;
        end
        if (u == 0 && writes[next].address != head_address)
          fail($sformatf("codeword %0d: first write is word %0d, its head counter is word %0d", i, writes[next].address,
                         head_address));
        left[writes[next].address]--;
        if (u == 0) head_edge.push_back(writes[next].edge_number);
        if (u == model.records[i].updates - 1) tail_edge.push_back(writes[next].edge_number);
        next++;
      end
    end
    if (next < writes.size()) fail($sformatf("%0d writes left over after the last codeword", writes.size() - next));
  endtask

  // Check that every write was read three edges before, or that its read was dropped for a write at that edge
  task automatic check_reads();
    int read_at[string];
    int written_at[string];
    int forwarded;
    int paired;
    int collisions;
    int unread;
    string key;
    forwarded = 0;
    paired = 0;
    collisions = 0;
    unread = 0;
    foreach (reads[i]) read_at[$sformatf("%0d/%0d/%0d", reads[i].bank, reads[i].address, reads[i].edge_number)] = 1;
    foreach (writes[i]) written_at[$sformatf("%0d/%0d/%0d", writes[i].bank, writes[i].address, writes[i].edge_number)] = 1;

    // Find reads of a word at the edge that writes it
    foreach (reads[i]) begin
      if (written_at.exists($sformatf("%0d/%0d/%0d", reads[i].bank, reads[i].address, reads[i].edge_number))) begin
        if (collisions == 0) fail($sformatf("bank %0d word %0d read and written at edge %0d", reads[i].bank,
                                            reads[i].address, reads[i].edge_number));
        collisions++;
      end
    end

    // Pair each write with its read
    foreach (writes[i]) begin
      key = $sformatf("%0d/%0d/%0d", writes[i].bank, writes[i].address, writes[i].edge_number - 3);
      if (read_at.exists(key)) begin
        paired++;
      end else if (written_at.exists(key)) begin
        forwarded++;
      end else begin
        if (unread == 0) fail($sformatf("bank %0d word %0d written at edge %0d with no read three edges before",
                                        writes[i].bank, writes[i].address, writes[i].edge_number));
        unread++;
      end
    end
    note($sformatf("%0d reads, %0d writes: %0d read three edges before, %0d forwarded from a write at that edge",
                   reads.size(), writes.size(), paired, forwarded));
    if (collisions > 1) fail($sformatf("%0d reads at the edge that writes the same word", collisions));
    if (unread > 1) fail($sformatf("%0d writes with no read three edges before", unread));
    if (reads.size() != paired) fail($sformatf("%0d reads have no write three edges later", reads.size() - paired));
  endtask

  task automatic report_figures();
    int most_updates;
    longint latency;
    longint head_min;
    longint head_max;
    longint tail_min;
    longint tail_max;
    longint spacing;
    longint spacing_min;
    longint spacing_max;
    longint decoder_min;
    longint decoder_max;
    real spacing_mean;
    real tail_mean;
    int off_head;
    int off_pace;
    int off_bank;

    // Place the last beats on core_clk edges
    if (pin_last_edge.size() != total || model.size() != total) begin
      fail($sformatf("%0d codewords ended at the pins, %0d framed by the source, %0d sent", pin_last_edge.size(),
                     model.size(), total));
      return;
    end
    foreach (pin_last_edge[i]) begin
      if (pin_last_edge[i] != picoseconds(model.records[i].last_time))
        fail($sformatf("codeword %0d: last beat at %0d ps at the pins, %0.3f ns in the source", i, pin_last_edge[i],
                       model.records[i].last_time));
      if (!core_edge_at.exists(pin_last_edge[i])) begin
        fail($sformatf("codeword %0d: no core_clk edge at its last beat (%0d ps)", i, pin_last_edge[i]));
        return;
      end
      last_beat_edge.push_back(core_edge_at[pin_last_edge[i]]);
    end
    if (head_edge.size() != total || tail_edge.size() != total) return;
    most_updates = 0;
    for (int i = 0; i < total; i++) if (model.records[i].updates > most_updates) most_updates = model.records[i].updates;

    // Latency to the head write and the last write
    head_min = 1 << 30;
    head_max = 0;
    tail_min = 1 << 30;
    tail_max = 0;
    off_head = 0;
    off_pace = 0;
    for (int i = 0; i < total; i++) begin
      latency = head_edge[i] - last_beat_edge[i];
      if (latency < head_min) head_min = latency;
      if (latency > head_max) head_max = latency;
      if (latency != expected_head) begin
        if (off_head == 0) fail($sformatf("codeword %0d: head write %0d cycles after its last beat, %0d expected", i,
                                          latency, expected_head));
        off_head++;
      end
      latency = tail_edge[i] - last_beat_edge[i];
      if (latency < tail_min) tail_min = latency;
      if (latency > tail_max) tail_max = latency;
      if (tail_edge[i] - head_edge[i] != model.records[i].updates - 1) begin
        if (off_pace == 0) fail($sformatf("codeword %0d: %0d updates written over %0d cycles, not one a cycle", i,
                                          model.records[i].updates, tail_edge[i] - head_edge[i] + 1));
        off_pace++;
      end
    end
    if (off_head > 1) fail($sformatf("%0d of %0d codewords off the expected head latency", off_head, total));
    if (off_pace > 1) fail($sformatf("%0d of %0d codewords not written one update a cycle", off_pace, total));
    note($sformatf("latency to the head write: min %0d, max %0d cycles (expected exactly %0d)", head_min, head_max,
                   expected_head));
    note($sformatf("latency to the last write: min %0d, max %0d cycles with up to %0d updates (budget %0d, limit %0d)",
                   tail_min, tail_max, most_updates, SRAM_BUDGET, BINS_LIMIT));
    if (tail_max > SRAM_BUDGET) fail($sformatf("latency %0d cycles exceeds the budget of %0d at the SRAM", tail_max, SRAM_BUDGET));
    if (tail_max > BINS_LIMIT) fail($sformatf("latency %0d cycles exceeds the limit of %0d", tail_max, BINS_LIMIT));

    // Spacing of consecutive codewords at the SRAM
    spacing_min = 1 << 30;
    spacing_max = 0;
    for (int i = 1; i < total; i++) begin
      spacing = head_edge[i] - head_edge[i - 1];
      if (spacing < spacing_min) spacing_min = spacing;
      if (spacing > spacing_max) spacing_max = spacing;
    end
    spacing_mean = real'(head_edge[total - 1] - head_edge[0]) / (total - 1);
    tail_mean = real'(tail_edge[total - 1] - tail_edge[0]) / (total - 1);
    note($sformatf("spacing of head writes over %0d codewords: min %0d, max %0d, mean %0.3f cycles (bound %0d)", total,
                   spacing_min, spacing_max, spacing_mean, cycles_per_codeword));
    note($sformatf("spacing of last writes: mean %0.3f cycles", tail_mean));
    if (spacing_mean > cycles_per_codeword || tail_mean > cycles_per_codeword)
      fail($sformatf("mean spacing above %0d cycles", cycles_per_codeword));

    // Decoder latency as the specification states it
    if (decoder_last_beat.size() != total || decoder_last_update.size() != total) begin
      fail($sformatf("%0d last beats and %0d last updates at the decoder for %0d codewords", decoder_last_beat.size(),
                     decoder_last_update.size(), total));
    end else begin
      decoder_min = 1 << 30;
      decoder_max = 0;
      off_bank = 0;
      for (int i = 0; i < total; i++) begin
        latency = decoder_last_update[i] - decoder_last_beat[i];
        if (latency < decoder_min) decoder_min = latency;
        if (latency > decoder_max) decoder_max = latency;
        if (tail_edge[i] - decoder_last_update[i] != BANK_DEPTH) begin
          if (off_bank == 0) fail($sformatf("codeword %0d: last update written %0d edges after it was taken, not %0d", i,
                                            tail_edge[i] - decoder_last_update[i], BANK_DEPTH));
          off_bank++;
        end
      end
      if (off_bank > 1) fail($sformatf("%0d of %0d codewords off the bank pipeline depth", off_bank, total));
      note($sformatf("decoder latency, last beat out of the FIFO to last update taken: min %0d, max %0d cycles",
                     decoder_min, decoder_max));

      // Hold RS(544,514) to the stated figure, and RS(528,514), for which none is stated, to the same bound
      if (code == 0 && most_updates < 16) begin
        fail($sformatf("no codeword with 16 updates, so the stated decoder latency of %0d cycles was not reached", DECODER_LATENCY));
      end else if (code == 0 && decoder_max != DECODER_LATENCY) begin
        fail($sformatf("decoder latency with 16 updates is %0d cycles, the specification states %0d", decoder_max, DECODER_LATENCY));
      end else if (decoder_max > DECODER_LATENCY) begin
        fail($sformatf("decoder latency %0d cycles exceeds %0d", decoder_max, DECODER_LATENCY));
      end
    end

    $display("FIGURE sram_head_latency_%0d %0d %0d", length, head_min, head_max);
    $display("FIGURE sram_last_latency_%0d %0d %0d", length, tail_min, tail_max);
    $display("FIGURE sram_spacing_%0d %0d %0d %0.3f", length, spacing_min, spacing_max, spacing_mean);
    $display("FIGURE decoder_latency_%0d %0d %0d", length, decoder_min, decoder_max);
  endtask

  // Run

  initial begin
    bit [31:0] data;
    int reported;

    // Take the run settings
    if ($value$plusargs("length=%d", length)) begin
      if (length != 544 && length != 528) begin
        $display("ERROR unknown code length %0d", length);
        $display("SRAM TIMING FAIL");
        $finish;
      end
    end
    void'($value$plusargs("codewords=%d", total));
    code = (length == 528) ? 1 : 0;
    cycles_per_codeword = length / 4;
    expected_head = code ? EXPECTED_HEAD_528 : EXPECTED_HEAD_544;
    model = new;
    u_source.attach(model);
    note($sformatf("RS(%0d,514), mode A, %0d back-to-back codewords, MULTIPLIERS %0d", length, total, MULTIPLIERS));

    // Release the resets and wait for the clear that follows
    #150;
    ahb_hresetn = 1;
    #40;
    rst_n = 1;
    for (int i = 0; i < 100; i++) begin
      register_read(STATUS_ADDRESS, data);
      if (data[STATUS_CLEARING] == 0 && data[STATUS_RESET] == 0) break;
      #100;
    end
    if (data[STATUS_CLEARING] || data[STATUS_RESET]) fail("the clear after reset did not end");
    note($sformatf("reset done, %0d SRAM writes by the clear after reset", clear_writes));

    // Select the code while no beat is queued
    if (code) begin
      register_write(CODE_ADDRESS, 1);
      #(2 * HCLK_PERIOD + 4 * MODE_A_PERIOD);
      u_source.code_now = 1;
      register_read(CODE_ADDRESS, data);
      if (data != 1) fail($sformatf("CODE reads %0d after writing 1", data));
    end

    // Start watching and queue the whole stream
    watching = 1;
    for (int i = 0; i < total; i++) push_codeword(i);

    // Require sym_ready high once the FIFO has filled
    while (u_source.transfers < 64) @(negedge fe_clk);
    u_source.ready_must_stay_high = 1;
    reported = 0;
    while (u_source.busy()) begin
      @(negedge fe_clk);
      if (model.size() >= reported + 50) begin
        reported += 50;
        note($sformatf("%0d codewords sent, %0d SRAM writes so far", reported, writes.size()));
      end
    end
    u_source.ready_must_stay_high = 0;
    note($sformatf("stream sent: %0d beats, %0d held by sym_ready", u_source.transfers, u_source.held_cycles));

    // Let the last codeword reach the bins
    repeat (2 * BINS_LIMIT) @(posedge fe_clk);
    watching = 0;
    register_read(CODEWORDS_ADDRESS, data);
    if (data != total) fail($sformatf("CODEWORDS reads %0d after %0d codewords", data, total));
    note($sformatf("CODEWORDS reads %0d, %0d SRAM writes", data, writes.size()));

    // Match and measure
    match_writes();
    check_reads();
    report_figures();

    // Give the verdict
    failures += u_source.errors + u_master.protocol_errors;
    if (failures == 0) begin
      note("all checks passed");
      $display("SRAM TIMING PASS");
    end else begin
      note($sformatf("%0d checks failed", failures));
      $display("SRAM TIMING FAIL");
    end
    $finish;
  end

endmodule

// CUESTA-JTA top-level testbench

module cuesta_jta_tb;

  import cuesta_ref_pkg::*;
  import cuesta_bench_pkg::*;
  import cuesta_bin_model_pkg::*;

  localparam realtime MODE_A_PERIOD = 7.5294;
  localparam realtime REF_PERIOD = 7.2727;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime CORE_RESET_LENGTH = 100.0;
  localparam int READY_EDGE_AFTER_RESET = 269;
  localparam realtime WATCHDOG = 1_500_000.0;
  localparam int MOST_ERRORS = 30;

  localparam int KIND_WORKLOAD = 0;
  localparam int KIND_RACE = 1;
  localparam int KIND_LIGHT = 2;

  localparam int PATH_NEWEST = 0;
  localparam int PATH_FORWARD = 1;
  localparam int PATH_CAPTURE = 2;

  // Clocks
  logic fe_clk = 0;
  logic ref_clk = 0;
  logic hclk = 0;
  realtime fe_half = MODE_A_PERIOD / 2;
  realtime fe_rise = 0;
  realtime fe_period = MODE_A_PERIOD;
  realtime ref_rise = 0;
  realtime hclk_rise = 0;

  // scan_clk stands still, since test_mode stays low in every run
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
  wire ahb_hready;
  wire [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  // Another slave on the bus may hold HREADY low
  logic hready_force = 0;
  assign ahb_hready = hready_force ? 1'b0 : ahb_hreadyout;

  // Run state
  string test_name = "";
  bin_model model;
  int mode_now = 0;
  int next_tag = 0;
  realtime stated_period = 0;

  // Background stream
  int stream_remaining = 0;
  int stream_code = 0;
  int stream_kind = KIND_WORKLOAD;
  int stream_bins[$];
  int stream_gap_percent = 0;
  int stream_stray_percent = 0;

  // Planned result of one counter in the increment checks
  typedef struct {
    int bin;
    int counter;
    int updates;
    int path;
    bit [31:0] preload;
  } increment_check_t;

  // Bin ranges from the model
  longint unsigned expected_low[64][32];
  longint unsigned expected_high[64][32];

  cuesta_jta dut (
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
    .ahb_hready    (ahb_hready),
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
      fe_period = $realtime - fe_rise;
      fe_rise = $realtime;
      fe_clk = 1;
      #(fe_half);
      fe_clk = 0;
      #(fe_half);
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
      hclk_rise = $realtime;
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  // Reporting

  function automatic void note(string text);
    bench_report::note(text);
  endfunction

  task automatic finish_run();
    int total;
    total = bench_report::failures + u_source.errors + u_master.protocol_errors;
    note($sformatf("%0d codewords complete at the pins, %0d abandoned, %0d stray beats, %0d cycles held by sym_ready",
                   u_source.completed, u_source.abandoned, u_source.stray_beats, u_source.held_cycles));
    if (total == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d checks failed (%0d bench, %0d symbol bus, %0d AHB protocol)",
                     total, bench_report::failures, u_source.errors, u_master.protocol_errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    bench_report::fail(text);
  endfunction

  // Stop early once the run has plainly failed
  always @(posedge hclk) begin
    if (bench_report::failures + u_source.errors + u_master.protocol_errors > MOST_ERRORS) begin
      note("too many failures, stopping");
      finish_run();
    end
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // Pass-through and scan checks, in every cycle of every run

  logic [256:0] pt_history[2];
  int pt_edges = 0;
  int pt_errors = 0;

  always @(negedge ref_clk) begin
    if (pt_edges >= 3 && pt_out !== pt_history[1]) begin
      pt_errors++;
      if (pt_errors <= 3) fail($sformatf("pt_out is not pt_in of two ref_clk cycles earlier (bits differ: %0d)", $countones(pt_out ^ pt_history[1])));
    end
    pt_history[1] = pt_history[0];
    pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 1'($urandom)};
    pt_history[0] = pt_in;
    pt_edges++;
  end

  always @(negedge hclk) begin
    if (scan_out !== 8'h00) fail($sformatf("scan_out is %02h with test_mode low", scan_out));
  end

  // Timing helpers

  function automatic bit near_edge(realtime rise, realtime period);
    realtime phase;
    phase = $realtime - rise;
    return phase < 0.3 || period - phase < 0.3 || (phase > period / 2 - 0.3 && phase < period / 2 + 0.3);
  endfunction

  // Move asynchronous inputs clear of every clock edge, so that the bench knows which side of an edge they fall on
  task automatic wait_clear_of_edges();
    while (near_edge(fe_rise, fe_period) || near_edge(ref_rise, REF_PERIOD) || near_edge(hclk_rise, HCLK_PERIOD)) #0.1;
  endtask

  task automatic set_fe_period(realtime period);
    fe_half = period / 2;
    repeat (3) @(posedge fe_clk);
  endtask

  task automatic wait_ns(realtime delay);
    if (delay > 0) #(delay);
  endtask

  // AHB helpers

  function automatic string outcome_text(response_t response);
    if (response.dropped) return "no response";
    if (response.error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic bit is_register(bit [13:0] address);
    return address < 14'h0014;
  endfunction

  task automatic ahb_read(bit [13:0] address, output bit [31:0] data);
    response_t response;
    u_master.transfer(read_request(address), response);
    data = response.rdata;
    if (response.dropped || response.error) fail($sformatf("read of 0x%04h got %s", address, outcome_text(response)));
    else if (is_register(address) && response.waits != 0) fail($sformatf("read of register 0x%04h waited %0d cycles", address, response.waits));
  endtask

  task automatic ahb_write(bit [13:0] address, bit [31:0] data);
    response_t response;
    u_master.transfer(write_request(address, data), response);
    if (response.dropped || response.error) fail($sformatf("write of 0x%04h got %s", address, outcome_text(response)));
    else if (is_register(address) && response.waits != 0) fail($sformatf("write of register 0x%04h waited %0d cycles", address, response.waits));
  endtask

  task automatic ahb_expect_error(request_t request, string what, int most_waits);
    response_t response;
    u_master.transfer(request, response);
    if (response.dropped) fail($sformatf("%s: no response", what));
    else if (!response.error) fail($sformatf("%s: OKAY (data %08h) where ERROR was due", what, response.rdata));
    else if (response.waits > most_waits) fail($sformatf("%s: ERROR after %0d wait cycles", what, response.waits));
  endtask

  task automatic ahb_expect_okay(request_t request, string what, output bit [31:0] data);
    response_t response;
    u_master.transfer(request, response);
    data = response.rdata;
    if (response.dropped || response.error) fail($sformatf("%s: %s where OKAY was due", what, outcome_text(response)));
    else if (response.waits != 0) fail($sformatf("%s: %0d wait cycles where none were due", what, response.waits));
  endtask

  task automatic check_register(bit [13:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
  endtask

  task automatic wait_status(int bit_index, bit value, int most_reads, string what);
    bit [31:0] data;
    for (int i = 0; i < most_reads; i++) begin
      ahb_read(STATUS_ADDRESS, data);
      if (data[bit_index] == value) return;
      wait_ns(100);
    end
    fail($sformatf("STATUS bit %0d did not become %0d (%s)", bit_index, value, what));
  endtask

  task automatic wait_clear_done(string what);
    bit [31:0] data;
    for (int i = 0; i < 200; i++) begin
      ahb_read(STATUS_ADDRESS, data);
      if (data[STATUS_CLEARING] == 0 && data[STATUS_RESET] == 0) return;
      wait_ns(100);
    end
    fail($sformatf("the clear did not end (%s)", what));
  endtask

  task automatic write_mode(int mode);
    ahb_write(MODE_ADDRESS, mode);
    mode_now = mode;
    wait_status(STATUS_SOURCE, 1'(mode), 100, "core clock source");
  endtask

  // Change the code with no codeword starting near the write
  task automatic write_code_quiet(int code);
    if (u_source.busy()) fail("bench: CODE written with beats still queued");
    ahb_write(CODE_ADDRESS, code);
    wait_ns(2 * HCLK_PERIOD + 4 * fe_period);
    u_source.code_now = code;
    stream_code = code;
  endtask

  task automatic read_counter(int bin, int counter, output bit [31:0] data, output response_t response);
    u_master.transfer(read_request(bin_address(bin, counter)), response);
    data = response.rdata;
  endtask

  task automatic preload_counter(int bin, int counter, bit [31:0] value);
    ahb_write(bin_address(bin, counter), value);
    model.add_preload(bin, counter, value, model.size(), model.size());
  endtask

  // Read the bins with back-to-back transfers and compare every counter with the model
  task automatic compare_bins(int bin_list[$], int start, int last, string what);
    request_t requests[$];
    response_t responses[$];
    int mismatches;
    int compared;
    mismatches = 0;
    compared = 0;
    model.final_ranges(start, last, expected_low, expected_high);
    foreach (bin_list[i]) begin
      requests.delete();
      for (int counter = 0; counter < 32; counter++) requests.push_back(read_request(bin_address(bin_list[i], counter)));
      u_master.pipeline(requests, responses);
      for (int counter = 0; counter < 32; counter++) begin
        compared++;
        if (responses[counter].dropped || responses[counter].error) begin
          mismatches++;
          fail($sformatf("%s: bin %0d counter %0d read got ERROR", what, bin_list[i], counter));
        end else if (responses[counter].rdata < expected_low[bin_list[i]][counter] || responses[counter].rdata > expected_high[bin_list[i]][counter]) begin
          mismatches++;
          if (expected_low[bin_list[i]][counter] == expected_high[bin_list[i]][counter])
            fail($sformatf("%s: bin %0d counter %0d is %0d, the model gives %0d", what, bin_list[i], counter,
                           responses[counter].rdata, expected_low[bin_list[i]][counter]));
          else
            fail($sformatf("%s: bin %0d counter %0d is %0d, the model gives %0d to %0d", what, bin_list[i], counter,
                           responses[counter].rdata, expected_low[bin_list[i]][counter], expected_high[bin_list[i]][counter]));
        end
      end
    end
    note($sformatf("%s: %0d counters of %0d bins compared with the model over codewords %0d to %0d, %0d differ",
                   what, compared, bin_list.size(), start, last - 1, mismatches));
  endtask

  function automatic void all_bins(ref int bin_list[$]);
    bin_list.delete();
    for (int bin = 0; bin < 64; bin++) bin_list.push_back(bin);
  endfunction

  function automatic void bin_range(ref int bin_list[$], input int first, input int last);
    bin_list.delete();
    for (int bin = first; bin <= last; bin++) bin_list.push_back(bin);
  endfunction

  // Resets

  task automatic core_reset_begin();
    wait_clear_of_edges();
    rst_n = 0;
    model.restart();
    u_source.flush();
    u_source.code_now = 0;
    u_source.ready_must_be_low = 1;
    stream_code = 0;
    mode_now = 0;
  endtask

  // Time the rise of sym_ready after the release, in rising fe_clk edges
  // sym_ready is read at the falling edge after each rising one, so the count is the edge whose flop raised it.
  // rst_n is tested as a level at each edge: an event control on it here stops Verilator 5.046 from waking other
  // processes on rst_n edges, among them sign-off's reset probe.
  task automatic time_ready_after_reset();
    int edges;
    edges = 0;
    while (edges <= READY_EDGE_AFTER_RESET + 50) begin
      @(posedge fe_clk);
      if (!rst_n) return;
      edges++;
      if (edges == READY_EDGE_AFTER_RESET) u_source.ready_must_be_low = 0;
      @(negedge fe_clk);
      if (!rst_n) return;
      if (sym_ready) begin
        if (edges != READY_EDGE_AFTER_RESET)
          fail($sformatf("sym_ready rose at fe_clk edge %0d after rst_n rose, expected edge %0d", edges, READY_EDGE_AFTER_RESET));
        else
          note($sformatf("sym_ready rose at fe_clk edge %0d after rst_n rose", edges));
        return;
      end
    end
    fail($sformatf("sym_ready still low %0d fe_clk edges after rst_n rose", edges));
  endtask

  // Release rst_n and time sym_ready
  task automatic core_reset_end();
    rst_n = 1;
    fork
      time_ready_after_reset();
    join_none
  endtask

  task automatic pulse_core_reset(realtime length);
    core_reset_begin();
    wait_ns(length);
    wait_clear_of_edges();
    core_reset_end();
  endtask

  task automatic pulse_bus_reset(realtime length);
    wait_clear_of_edges();
    ahb_hresetn = 0;
    wait_ns(length);
    wait_clear_of_edges();
    ahb_hresetn = 1;
  endtask

  // Hold both resets from power-up, then wait for the clear that follows
  task automatic power_up();
    u_source.ready_must_be_low = 1;
    wait_ns(150);
    wait_clear_of_edges();
    ahb_hresetn = 1;
    wait_ns(40);
    wait_clear_of_edges();
    core_reset_end();
    wait_clear_done("power-up");
    check_register(STATUS_ADDRESS, 0, "STATUS after power-up");
    check_register(MODE_ADDRESS, 0, "MODE after power-up");
    check_register(CODE_ADDRESS, 0, "CODE after power-up");
    check_register(CODEWORDS_ADDRESS, 0, "CODEWORDS after power-up");
    note("reset done, clear after reset ended");
  endtask

  // Codeword building

  function automatic void random_codeword(int code, ref word_t word);
    foreach (word[i]) word[i] = 0;
    for (int degree = code_parity(code); degree < code_length(code); degree++) word[degree] = $urandom_range(0, 1023);
    reed_solomon::encode(code, word);
  endfunction

  function automatic void add_errors(ref word_t word, const ref int positions[$]);
    foreach (positions[i]) word[positions[i]] ^= reed_solomon::random_symbol();
  endfunction

  function automatic void scattered_positions(int length, int count, ref int positions[$]);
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

  // Runs of the given lengths, separated by 1 to widest_gap error-free positions; start -1 picks one at random
  function automatic void burst_positions(int length, const ref int lengths[$], input int widest_gap, input int start,
                                          ref int positions[$]);
    int span;
    int position;
    positions.delete();
    span = 0;
    foreach (lengths[i]) span += lengths[i] + widest_gap;
    position = start >= 0 ? start : $urandom_range(0, length - span);
    foreach (lengths[i]) begin
      for (int j = 0; j < lengths[i]; j++) positions.push_back(position + j);
      position += lengths[i] + $urandom_range(1, widest_gap);
    end
  endfunction

  function automatic void random_lengths(int count, ref int lengths[$]);
    int left;
    int piece;
    lengths.delete();
    left = count;
    while (left > 0) begin
      piece = $urandom_range(1, left < 6 ? left : 6);
      lengths.push_back(piece);
      left -= piece;
    end
  endfunction

  function automatic void race_lengths(int choice, ref int lengths[$]);
    lengths.delete();
    case (choice)
      0: lengths = '{1, 2, 3, 1};
      1: lengths = '{1, 1};
      2: lengths = '{1, 2, 1};
      3: lengths = '{1, 2, 3, 4, 1};
      4: lengths = '{2, 1, 2};
      5: lengths = '{1, 1, 1, 1};
      default: lengths = '{1};
    endcase
  endfunction

  function automatic int sum_of(const ref int lengths[$]);
    int total;
    total = 0;
    foreach (lengths[i]) total += lengths[i];
    return total;
  endfunction

  function automatic int phase_of(int bin);
    return 4 * bin + $urandom_range(0, 3);
  endfunction

  // Push a codeword with the given error positions; expected_counter is the counter its errors call for, or -1
  function automatic longint push_with_errors(int code, int bin, const ref int positions[$], input int expected_counter, input int gap);
    word_t word;
    random_codeword(code, word);
    add_errors(word, positions);
    next_tag++;
    return u_source.push_codeword(word, code, phase_of(bin), next_tag, expected_counter, gap);
  endfunction

  function automatic longint push_random(int code, int bin, int kind, int gap);
    int positions[$];
    int lengths[$];
    int roll;
    int count;
    int strength;
    int expected_counter;
    strength = code_strength(code);
    roll = $urandom_range(0, 99);
    positions.delete();
    expected_counter = 0;
    if (kind == KIND_RACE) begin
      race_lengths($urandom_range(0, 6), lengths);
      burst_positions(code_length(code), lengths, 3, -1, positions);
      expected_counter = sum_of(lengths);
    end else if (kind == KIND_LIGHT || roll < 12) begin
      count = kind == KIND_LIGHT ? $urandom_range(0, 3) : 0;
      scattered_positions(code_length(code), count, positions);
      expected_counter = count;
    end else if (roll < 82) begin
      count = $urandom_range(1, strength);
      if (roll < 47) scattered_positions(code_length(code), count, positions);
      else begin
        random_lengths(count, lengths);
        burst_positions(code_length(code), lengths, 8, -1, positions);
      end
      expected_counter = count;
    end else begin
      count = $urandom_range(strength + 1, strength + 12);
      scattered_positions(code_length(code), count, positions);
      expected_counter = -1;
    end
    return push_with_errors(code, bin, positions, expected_counter, gap);
  endfunction

  // Keep the source fed while stream_remaining is above zero
  initial begin
    forever begin
      @(negedge fe_clk);
      if (stream_remaining > 0 && u_source.beats.size() < 200 && stream_bins.size() > 0) begin
        if ($urandom_range(0, 99) < stream_stray_percent) u_source.push_stray($urandom_range(1, 3), 0);
        void'(push_random(stream_code, stream_bins[$urandom_range(0, stream_bins.size() - 1)], stream_kind,
                          $urandom_range(0, 99) < stream_gap_percent ? $urandom_range(1, 4) : 0));
        stream_remaining--;
      end
    end
  end

  task automatic start_stream(int count, int kind, int gap_percent, int first_bin, int last_bin, int stray_percent = 0);
    bin_range(stream_bins, first_bin, last_bin);
    stream_kind = kind;
    stream_gap_percent = gap_percent;
    stream_stray_percent = stray_percent;
    stream_remaining = count;
  endtask

  task automatic wait_stream_sent();
    while (stream_remaining > 0 || u_source.busy()) @(negedge fe_clk);
  endtask

  // Wait until every codeword at the pins has had time to be counted, and return CODEWORDS
  task automatic drain(output int count);
    wait_stream_sent();
    wait_ns(400 * MODE_A_PERIOD);
    ahb_read(CODEWORDS_ADDRESS, count);
  endtask

  // Number of codewords complete at the pins before a given time
  function automatic int complete_before(realtime moment);
    int count;
    count = 0;
    for (int i = model.size() - 1; i >= 0; i--) begin
      if (model.records[i].last_time < moment) begin
        count = i + 1;
        break;
      end
    end
    return count;
  endfunction

  // A codeword whose first beat came well before the clear request is lost with the clear, and one whose
  // first beat came well after it is counted after it. The margins cover the FIFO and the synchronizers.
  task automatic check_clear_cut(int cut, realtime request_start, realtime request_end, realtime core_period);
    longint waiting_beats;
    if (cut < 0 || cut > model.size()) begin
      fail($sformatf("CODEWORDS implies %0d codewords before the clear, out of %0d", cut, model.size()));
      return;
    end
    if (cut < model.size() && model.records[cut].first_time < request_start - 24 * fe_period)
      fail($sformatf("codeword %0d began at %0.1f ns, before the clear requested at %0.1f ns, yet was counted after it", cut,
                     model.records[cut].first_time, request_start));
    if (cut > 0 && model.records[cut - 1].first_time > request_end + 2 * HCLK_PERIOD + 20 * core_period)
      fail($sformatf("codeword %0d began at %0.1f ns, after the clear requested at %0.1f ns, yet was lost with it", cut - 1,
                     model.records[cut - 1].first_time, request_end));
    note($sformatf("clear kept codewords %0d on, the first of them began %0.1f ns after the request", cut,
                   cut < model.size() ? model.records[cut].first_time - request_start : 0.0));

    // The decoder stopped after codeword cut - 1, so sym_ready may fall only once the FIFO holds 16 beats
    if (cut > 0 && cut < model.size() && u_source.hold_transfers >= 0) begin
      waiting_beats = u_source.hold_transfers - model.records[cut - 1].last_transfer;
      if (waiting_beats < 16) fail($sformatf("sym_ready fell with %0d beats waiting behind the clear, the FIFO holds 16", waiting_beats));
      else note($sformatf("sym_ready fell with %0d beats waiting behind the clear", waiting_beats));
    end
  endtask

  // Runs

  // Sustained stream: throughput, latency and every bin
  task automatic run_workload(int code);
    int total;
    int count;
    int bin_list[$];
    int seen;
    int reported;
    longint start_transfers;
    longint latency;
    longint worst_latency;
    realtime first_seen;
    realtime last_seen;
    realtime stream_start;
    realtime stream_end;
    realtime cycles_per_codeword;
    bit [31:0] previous;
    total = 205;
    if (code) write_code_quiet(1);
    note($sformatf("%0d back-to-back RS(%0d,514) codewords, one beat offered every fe_clk cycle", total, code_length(code)));

    // Stream while polling CODEWORDS
    u_master.poll_value.delete();
    u_master.poll_time.delete();
    u_master.poll_enable = 1;
    stream_start = $realtime;
    start_transfers = u_source.transfers;
    start_stream(total, KIND_WORKLOAD, 0, 0, 63);
    while (u_source.transfers < start_transfers + 64) @(negedge fe_clk);
    u_source.ready_must_stay_high = 1;
    reported = 0;
    while (stream_remaining > 0 || u_source.busy()) begin
      @(negedge fe_clk);
      if (model.size() >= reported + 50) begin
        reported += 50;
        note($sformatf("%0d codewords sent", reported));
      end
    end
    u_source.ready_must_stay_high = 0;
    stream_end = $realtime;

    // Wait for the last codeword in the polled counter
    for (int i = 0; i < 8000; i++) begin
      @(negedge hclk);
      if (u_master.poll_value.size() > 0 && u_master.poll_value[$] >= total) break;
    end
    u_master.poll_enable = 0;
    while (!u_master.idle()) @(negedge hclk);
    note($sformatf("%0d polls of CODEWORDS, last value %0d", u_master.poll_value.size(),
                   u_master.poll_value.size() > 0 ? u_master.poll_value[$] : 0));

    // Completion of each codeword as the polls saw it
    seen = 1;
    worst_latency = 0;
    first_seen = 0;
    last_seen = 0;
    previous = 0;
    foreach (u_master.poll_value[i]) begin
      if (u_master.poll_value[i] < previous) fail($sformatf("CODEWORDS went down from %0d to %0d", previous, u_master.poll_value[i]));
      if (u_master.poll_value[i] > complete_before(u_master.poll_time[i]))
        fail($sformatf("CODEWORDS shows %0d at %0.1f ns, with only %0d codewords complete at the pins", u_master.poll_value[i],
                       u_master.poll_time[i], complete_before(u_master.poll_time[i])));
      previous = u_master.poll_value[i];
      while (seen <= u_master.poll_value[i] && seen <= total) begin
        latency = longint'($floor((u_master.poll_time[i] - model.records[seen - 1].last_time) / fe_period + 0.000001));
        if (latency > worst_latency) worst_latency = latency;
        if (seen == 1) first_seen = u_master.poll_time[i];
        if (seen == total) last_seen = u_master.poll_time[i];
        seen++;
      end
    end
    if (seen <= total) begin
      fail($sformatf("only %0d of %0d codewords appeared in CODEWORDS", seen - 1, total));
    end else begin
      cycles_per_codeword = (last_seen - first_seen) / fe_period / (total - 1);
      note($sformatf("codewords 1 to %0d completed %0.1f ns apart on average, worst latency %0d cycles",
                     total, (last_seen - first_seen) / (total - 1), worst_latency));
      $display("FIGURE cw_cycles_%0d %0.1f", code_length(code), cycles_per_codeword);
      $display("FIGURE bin_latency %0d", worst_latency);
      $display("FIGURE stream_start_ns %0.1f", stream_start);
      $display("FIGURE stream_end_ns %0.1f", stream_end);
    end

    // Compare every bin
    ahb_read(CODEWORDS_ADDRESS, count);
    if (count != total) fail($sformatf("CODEWORDS is %0d after %0d codewords", count, total));
    all_bins(bin_list);
    compare_bins(bin_list, 0, model.size(), "all bins");
  endtask

  // Request a clear under traffic and follow it to its end
  task automatic clear_under_traffic(output realtime request_start, output realtime request_end);
    request_t requests[$];
    response_t responses[$];
    int polls;
    u_source.hold_transfers = -1;
    u_source.hold_armed = 1;
    requests.delete();
    requests.push_back(write_request(CLEAR_ADDRESS, 1));
    requests.push_back(read_request(CODEWORDS_ADDRESS));
    requests.push_back(read_request(CLEAR_ADDRESS));
    requests.push_back(read_request(STATUS_ADDRESS));
    u_master.pipeline(requests, responses);
    foreach (responses[i]) if (responses[i].error || responses[i].dropped) fail($sformatf("clear request: transfer %0d got ERROR", i));
    if (responses[1].rdata != 0) fail($sformatf("CODEWORDS reads %0d right after the write to CLEAR", responses[1].rdata));
    if (responses[2].rdata != 1) fail($sformatf("CLEAR reads %0d right after the write to CLEAR", responses[2].rdata));
    if (responses[3].rdata[STATUS_CLEARING] != 1) fail("STATUS.CLEARING is low right after the write to CLEAR");
    request_start = responses[0].address_time;
    request_end = responses[0].end_time;
    note($sformatf("clear requested with %0d codewords complete at the pins", model.size()));

    // Write CLEAR again while it runs
    ahb_write(CLEAR_ADDRESS, 1);
    ahb_write(CLEAR_ADDRESS, 0);

    // The bin window answers ERROR while the clear runs
    requests.delete();
    requests.push_back(read_request(bin_address(0, 0)));
    requests.push_back(read_request(STATUS_ADDRESS));
    u_master.pipeline(requests, responses);
    if (!responses[0].error && responses[1].rdata[STATUS_CLEARING]) fail("a bin read was answered OKAY during a clear");

    // CODEWORDS reads 0 until the clear ends
    requests.delete();
    requests.push_back(read_request(CODEWORDS_ADDRESS));
    requests.push_back(read_request(CLEAR_ADDRESS));
    for (polls = 0; polls < 300; polls++) begin
      u_master.pipeline(requests, responses);
      if (responses[1].rdata == 1 && responses[0].rdata != 0) fail($sformatf("CODEWORDS reads %0d during a clear", responses[0].rdata));
      if (responses[1].rdata == 0) break;
      wait_ns(100);
    end
    if (polls == 300) fail("the clear did not end");
    else note($sformatf("clear ended %0.2f us after the request", ($realtime - request_end) / 1000.0));
  endtask

  // Mode B: core from ref_clk, fe_clk slower and then equal, back-pressure from a clear
  task automatic run_mode_b();
    int count_first;
    int count;
    int cut;
    int bin_list[$];
    longint held_before;
    realtime clear_start;
    realtime clear_end;
    write_mode(1);
    set_fe_period(7.35);
    note("mode B, fe_clk 7.35 ns, beats with gaps, RS(544,514)");
    start_stream(36, KIND_WORKLOAD, 10, 8, 23, 30);
    while (model.size() < 8) @(negedge fe_clk);
    held_before = u_source.held_cycles;
    clear_under_traffic(clear_start, clear_end);
    if (u_source.held_cycles == held_before) fail("sym_ready never fell while the clear held the decoder");
    else note($sformatf("sym_ready held the stream for %0d fe_clk cycles during the clear", u_source.held_cycles - held_before));
    drain(count_first);

    set_fe_period(REF_PERIOD);
    write_code_quiet(1);
    note("mode B, fe_clk equal to ref_clk, no gaps, RS(528,514)");
    start_stream(30, KIND_WORKLOAD, 0, 8, 23);
    drain(count);
    if (count != count_first + 30) fail($sformatf("CODEWORDS went from %0d to %0d over 30 codewords", count_first, count));
    cut = model.size() - count;
    check_clear_cut(cut, clear_start, clear_end, REF_PERIOD);
    bin_range(bin_list, 8, 23);
    compare_bins(bin_list, cut, model.size(), "bins 8 to 23");
    set_fe_period(MODE_A_PERIOD);
  endtask

  // Core clock source switched under traffic
  task automatic run_switch();
    int count;
    int bin_list[$];
    bit [31:0] data;
    response_t response;
    preload_counter(40, 5, 32'h1357_9BDF);
    start_stream(1000, KIND_WORKLOAD, 0, 24, 31);
    while (model.size() < 2) @(negedge fe_clk);
    for (int i = 0; i < 24; i++) begin
      wait_ns(300 + $urandom_range(0, 1200) + $urandom_range(0, 999) / 1000.0);
      ahb_write(MODE_ADDRESS, 1 - mode_now);
      mode_now = 1 - mode_now;
      read_counter(40, 5, data, response);
      if (response.error || data != 32'h1357_9BDF) fail($sformatf("bin read during a clock switch returned %08h", data));
      wait_status(STATUS_SOURCE, 1'(mode_now), 100, "core clock source");
      if (i % 6 == 5) note($sformatf("%0d switches, %0d codewords complete at the pins", i + 1, model.size()));
    end
    stream_remaining = 0;
    drain(count);
    if (count != model.size()) fail($sformatf("%0d codewords went in, CODEWORDS shows %0d", model.size(), count));
    bin_list.delete();
    for (int bin = 24; bin < 32; bin++) bin_list.push_back(bin);
    bin_list.push_back(40);
    compare_bins(bin_list, 0, model.size(), "bins 24 to 31 and 40");
  endtask

  // Codewords beyond t, miscorrections, framing errors and long bursts
  task automatic run_errors();
    int positions[$];
    int lengths[$];
    int indices[$];
    int g[31];
    int quotient[30];
    word_t word;
    int count;
    int base;
    int length;
    int strength;
    int shift;
    int phase;
    int bin_list[$];
    for (int code = 0; code < 2; code++) begin
      if (code) begin
        drain(count);
        write_code_quiet(1);
      end
      base = code ? 40 : 32;
      length = code_length(code);
      strength = code_strength(code);
      note($sformatf("RS(%0d,514) error cases in bins %0d to %0d", length, base, base + 6));

      // Beyond t at random
      for (int i = 0; i < 4; i++) begin
        scattered_positions(length, $urandom_range(strength + 1, 2 * strength + 10), positions);
        void'(push_with_errors(code, base, positions, -1, 0));
      end

      // Miscorrection: t + 1 coefficients of a shifted generator, so another codeword is t away
      reed_solomon::generator(code, g);
      for (int i = 0; i < 3; i++) begin
        shift = $urandom_range(0, length - 2 * strength - 1);
        indices.delete();
        for (int j = 0; j <= 2 * strength; j++) indices.push_back(j);
        indices.shuffle();
        random_codeword(code, word);
        for (int j = 0; j <= strength; j++) word[shift + indices[j]] ^= g[indices[j]];
        next_tag++;
        void'(u_source.push_codeword(word, code, phase_of(base + 1), next_tag, strength, 0));
      end

      // g(x)/(x+1): 2t errors with every syndrome but the first zero
      reed_solomon::generator_quotient(code, quotient);
      for (int i = 0; i < 2; i++) begin
        shift = i == 0 ? 0 : $urandom_range(1, length - 2 * strength);
        random_codeword(code, word);
        for (int j = 0; j < 2 * strength; j++) word[shift + j] ^= quotient[j];
        next_tag++;
        void'(u_source.push_codeword(word, code, phase_of(base + 2), next_tag, 16, 0));
      end

      // Framing: stray beats, a codeword cut short by an early sym_first, gaps inside a codeword
      u_source.push_stray(3, 2);
      random_codeword(code, word);
      next_tag++;
      void'(u_source.push_beats(word, code, phase_of(base + 3), next_tag, 0, 50, 0));
      void'(push_random(code, base + 3, KIND_LIGHT, 0));
      random_codeword(code, word);
      next_tag++;
      void'(u_source.push_beats(word, code, phase_of(base + 3), next_tag, 0, length / 4 - 1, 1));
      void'(push_random(code, base + 3, KIND_LIGHT, 0));
      u_source.push_stray(2, 0);
      random_codeword(code, word);
      scattered_positions(length, 3, positions);
      add_errors(word, positions);
      next_tag++;
      phase = phase_of(base + 3);
      u_source.tag_code[next_tag] = code;
      u_source.tag_expect[next_tag] = 3;
      void'(u_source.push_beats(word, code, phase, next_tag, 0, 40, 0));
      void'(u_source.push_beats(word, code, phase, next_tag, 40, 90, 3));
      void'(u_source.push_beats(word, code, phase, next_tag, 90, length / 4, 1));
      u_source.push_stray(1, 0);

      // Longest bursts: at the top, at the bottom, on a beat boundary and at random
      lengths = '{strength};
      burst_positions(length, lengths, 1, length - strength, positions);
      void'(push_with_errors(code, base + 4, positions, strength, 0));
      burst_positions(length, lengths, 1, 0, positions);
      void'(push_with_errors(code, base + 4, positions, strength, 0));
      burst_positions(length, lengths, 1, 40, positions);
      void'(push_with_errors(code, base + 4, positions, strength, 0));
      burst_positions(length, lengths, 1, -1, positions);
      void'(push_with_errors(code, base + 4, positions, strength, 0));

      // Bursts of one length back to back, three codewords each
      for (int pattern = 0; pattern < 4; pattern++) begin
        lengths.delete();
        case (pattern)
          0: repeat (strength) lengths.push_back(1);
          1: repeat (strength / 2) lengths.push_back(2);
          2: repeat (strength / 3) lengths.push_back(3);
          default: repeat (code ? 1 : 3) lengths.push_back(code ? 7 : 5);
        endcase
        for (int i = 0; i < 3; i++) begin
          burst_positions(length, lengths, 1, -1, positions);
          void'(push_with_errors(code, base + 5, positions, sum_of(lengths), 0));
        end
      end

      // A few random ones
      for (int i = 0; i < 4; i++) void'(push_random(code, base + 6, KIND_WORKLOAD, 0));
      wait_stream_sent();
      note($sformatf("%0d codewords complete, %0d abandoned, %0d stray beats so far", u_source.completed, u_source.abandoned,
                     u_source.stray_beats));
    end
    drain(count);
    if (u_source.abandoned != 4) fail($sformatf("bench: %0d codewords abandoned, 4 planned", u_source.abandoned));
    if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));
    bin_list.delete();
    for (int bin = 32; bin <= 38; bin++) bin_list.push_back(bin);
    for (int bin = 40; bin <= 46; bin++) bin_list.push_back(bin);
    compare_bins(bin_list, 0, model.size(), "error bins");
  endtask

  // Counters preloaded near 2^32 - 1 saturate
  task automatic run_saturate();
    int positions[$];
    int lengths[$];
    int preload_bin[$];
    int preload_counter_index[$];
    bit [31:0] preload_value[$];
    bit [31:0] data;
    response_t response;
    int count;
    int bin_list[$];
    preload_bin = '{10, 10, 10, 10, 10, 27, 27, 27, 63, 63, 63, 63, 63};
    preload_counter_index = '{0, 3, 17, 16, 1, 1, 17, 5, 15, 17, 31, 16, 2};
    preload_value = '{32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFA, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'hFFFF_FFFB,
                      32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFF8, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'hFFFF_FFFF};
    foreach (preload_bin[i]) begin
      preload_counter(preload_bin[i], preload_counter_index[i], preload_value[i]);
      read_counter(preload_bin[i], preload_counter_index[i], data, response);
      if (response.error || data != preload_value[i])
        fail($sformatf("bin %0d counter %0d reads %08h after a preload of %08h", preload_bin[i], preload_counter_index[i], data,
                       preload_value[i]));
    end

    // A preload replaces a saturated value
    preload_counter(63, 2, 32'h1234_5678);
    read_counter(63, 2, data, response);
    if (response.error || data != 32'h1234_5678) fail($sformatf("bin 63 counter 2 reads %08h after a second preload", data));
    note("13 counters preloaded near 2^32 - 1");

    // Codewords that push the preloaded counters past the top
    positions.delete();
    repeat (4) void'(push_with_errors(0, 10, positions, 0, 0));
    lengths = '{1, 1, 1};
    repeat (3) begin
      burst_positions(544, lengths, 4, -1, positions);
      void'(push_with_errors(0, 10, positions, 3, 0));
    end
    repeat (2) begin
      scattered_positions(544, 40, positions);
      void'(push_with_errors(0, 10, positions, -1, 0));
    end
    repeat (5) begin
      scattered_positions(544, 1, positions);
      void'(push_with_errors(0, 27, positions, 1, 0));
    end
    repeat (2) begin
      scattered_positions(544, 5, positions);
      void'(push_with_errors(0, 27, positions, 5, 0));
    end
    lengths.delete();
    repeat (15) lengths.push_back(1);
    repeat (2) begin
      burst_positions(544, lengths, 1, -1, positions);
      void'(push_with_errors(0, 63, positions, 15, 0));
    end
    lengths = '{15};
    burst_positions(544, lengths, 1, -1, positions);
    void'(push_with_errors(0, 63, positions, 15, 0));
    scattered_positions(544, 40, positions);
    void'(push_with_errors(0, 63, positions, -1, 0));
    drain(count);
    if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));
    bin_list = '{10, 27, 63};
    compare_bins(bin_list, 0, model.size(), "saturated bins");
    check_increments();
  endtask

  // Value whose only zero is bit z, or all ones for z = 32
  function automatic bit [31:0] lone_zero(int z);
    return z < 32 ? ~(32'h1 << z) : 32'hFFFF_FFFF;
  endfunction

  // Burst lengths that steer a counter's second update onto one path
  // A repeated length puts the second update of a counter at distance 1 from the first (newest value) or at
  // distance 2 or 3 (forwarded value). Head counters and first updates take the read capture.
  function automatic void path_lengths(int path, ref int lengths[$]);
    lengths.delete();
    case (path)
      PATH_NEWEST: lengths = '{1, 1, 2, 2, 3, 3};
      PATH_FORWARD: lengths = '{1, 2, 1, 3, 2, 3};
      default: lengths = '{1, 2, 3, 4, 5};
    endcase
  endfunction

  function automatic increment_check_t increment_check(int bin, int counter, int updates, int path, bit [31:0] preload);
    increment_check_t check;
    check.bin = bin;
    check.counter = counter;
    check.updates = updates;
    check.path = path;
    check.preload = preload;
    return check;
  endfunction

  // Every increment of every bank over its whole carry chain
  // Each value tried has one zero bit at most, because a carry gate stuck at 1 on one input shows only when that
  // input holds the lowest zero and every other bit up to the gate is one.
  task automatic check_increments();
    int paths[$];
    int lengths[$];
    int positions[$];
    int value_index[8][3];
    int tried[3];
    int bank;
    int path;
    int count;
    int mismatches;
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    longint unsigned planned;
    increment_check_t checks[$];
    request_t requests[$];
    response_t responses[$];
    string path_name[3];
    path_name = '{"newest", "forwarded", "read capture"};
    foreach (value_index[i, j]) value_index[i][j] = 0;
    foreach (tried[i]) tried[i] = 0;

    // Order the 24 codewords of each bank, 8 bins per pass
    for (int i = 0; i < 11; i++) begin
      paths.push_back(PATH_NEWEST);
      paths.push_back(PATH_FORWARD);
    end
    paths.insert(11, PATH_CAPTURE);
    paths.push_back(PATH_CAPTURE);

    for (int pass = 0; pass < 3; pass++) begin
      checks.delete();

      // Plan one codeword per bin
      for (int bin = 0; bin < 64; bin++) begin
        bank = bin / 8;
        path = paths[8 * pass + bin % 8];
        path_lengths(path, lengths);
        value = lone_zero((value_index[bank][PATH_CAPTURE] + 7 * bank) % 33);
        value_index[bank][PATH_CAPTURE]++;
        checks.push_back(increment_check(bin, sum_of(lengths), 1, PATH_CAPTURE, value));
        if (path == PATH_CAPTURE) begin
          for (int counter = 17; counter <= 21; counter++) begin
            value = lone_zero((value_index[bank][PATH_CAPTURE] + 7 * bank) % 33);
            value_index[bank][PATH_CAPTURE]++;
            checks.push_back(increment_check(bin, counter, 1, PATH_CAPTURE, value));
          end
        end else begin
          for (int counter = 17; counter <= 19; counter++) begin
            value = lone_zero((value_index[bank][path] + 7 * bank) % 33);
            value_index[bank][path]++;
            checks.push_back(increment_check(bin, counter, 2, path, value - 1));
          end
        end
      end

      // Preload every planned counter
      requests.delete();
      foreach (checks[i]) requests.push_back(write_request(bin_address(checks[i].bin, checks[i].counter), checks[i].preload));
      u_master.pipeline(requests, responses);
      foreach (checks[i]) begin
        if (responses[i].error || responses[i].dropped) fail($sformatf("preload of bin %0d counter %0d got ERROR", checks[i].bin, checks[i].counter));
        model.add_preload(checks[i].bin, checks[i].counter, checks[i].preload, model.size(), model.size());
      end
      note($sformatf("increment pass %0d: %0d counters preloaded in 64 bins", pass, checks.size()));

      // Send the codewords with no bin access until they drain
      // A bus operation takes the bank slot for a cycle and would turn a newest-value update into a forwarded one.
      for (int bin = 0; bin < 64; bin++) begin
        path_lengths(paths[8 * pass + bin % 8], lengths);
        burst_positions(544, lengths, 4, -1, positions);
        void'(push_with_errors(0, bin, positions, sum_of(lengths), 0));
      end
      drain(count);
      if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));

      // Read back and compare with the plan and the model
      requests.delete();
      foreach (checks[i]) requests.push_back(read_request(bin_address(checks[i].bin, checks[i].counter)));
      u_master.pipeline(requests, responses);
      mismatches = 0;
      foreach (checks[i]) begin
        planned = saturate(longint'(checks[i].preload) + checks[i].updates);
        model.counter_range(checks[i].bin, checks[i].counter, 0, model.size(), model.size(), model.preloads.size(), low, high);
        if (low != planned || high != planned)
          fail($sformatf("bench: bin %0d counter %0d should reach %08h, the model gives %08h to %08h", checks[i].bin,
                         checks[i].counter, planned, low, high));
        if (responses[i].error || responses[i].dropped) begin
          mismatches++;
          fail($sformatf("read of bin %0d counter %0d got ERROR", checks[i].bin, checks[i].counter));
        end else if (responses[i].rdata != planned) begin
          mismatches++;
          fail($sformatf("bin %0d counter %0d reads %08h where %08h was due (preload %08h, %s increment)", checks[i].bin,
                         checks[i].counter, responses[i].rdata, planned, checks[i].preload, path_name[checks[i].path]));
        end
        tried[checks[i].path]++;
      end
      note($sformatf("increment pass %0d: %0d counters read, %0d differ", pass, checks.size(), mismatches));
    end
    note($sformatf("increments tried in 8 banks: %0d newest, %0d forwarded, %0d read capture", tried[PATH_NEWEST],
                   tried[PATH_FORWARD], tried[PATH_CAPTURE]));
  endtask

  // Bin reads and preloads racing updates of the same counter
  task automatic run_race();
    request_t requests[$];
    response_t responses[$];
    int count;
    int bin_list[$];
    int index;
    int bin;
    int counter;
    int kind;
    int key;
    int latest_count;
    int pin_bound;
    int preload_count;
    int preload_last[int];
    int reads;
    int preloads;
    int contested;
    int pending_updates;
    longint unsigned low;
    longint unsigned high;
    bit [31:0] value;
    realtime visible_delay;
    realtime target;
    realtime delay;

    // Learn when a codeword shows in CODEWORDS after its last beat
    u_master.poll_value.delete();
    u_master.poll_time.delete();
    u_master.poll_enable = 1;
    start_stream(1000, KIND_RACE, 0, 5, 5);
    stream_bins = '{5, 13};
    while (u_master.poll_value.size() == 0 || u_master.poll_value[$] < 3) @(negedge hclk);
    u_master.poll_enable = 0;
    while (!u_master.idle()) @(negedge hclk);
    visible_delay = 0;
    for (int k = 1; k <= 3; k++) begin
      foreach (u_master.poll_value[i]) begin
        if (u_master.poll_value[i] >= k) begin
          if (u_master.poll_time[i] - model.records[k - 1].last_time > visible_delay)
            visible_delay = u_master.poll_time[i] - model.records[k - 1].last_time;
          break;
        end
      end
    end
    note($sformatf("codewords show in CODEWORDS about %0.1f ns after their last beat", visible_delay));

    // Aim each operation at the updates of a codeword, sweeping the offset
    latest_count = 0;
    reads = 0;
    preloads = 0;
    contested = 0;
    for (int operation = 0; operation < 48; operation++) begin
      index = model.size();
      while (model.size() == index) @(negedge fe_clk);
      target = model.records[index].last_time + visible_delay - 2 * HCLK_PERIOD - (operation % 16) * 15.0;
      delay = target - HCLK_PERIOD - $realtime;
      if (delay > 0) wait_ns(delay);
      bin = model.records[index].bin;
      case ($urandom_range(0, 3))
        0: counter = 17;
        1: counter = 18;
        2: counter = 19;
        default: counter = model.records[index].counters[0];
      endcase
      key = 32 * bin + counter;
      kind = operation % 3;
      if (kind == 0 && preload_last.exists(key) && preload_last[key] > latest_count) kind = 1;
      value = 32'h4000_0000 + (operation << 16) + 16'($urandom);
      preload_count = model.preloads.size();
      requests.delete();
      requests.push_back(read_request(CODEWORDS_ADDRESS));
      if (kind == 0) begin
        requests.push_back(read_request(bin_address(bin, counter)));
      end else begin
        requests.push_back(write_request(bin_address(bin, counter), value));
        if (kind == 2) requests.push_back(read_request(bin_address(bin, counter)));
      end
      requests.push_back(read_request(CODEWORDS_ADDRESS));
      u_master.pipeline(requests, responses);
      foreach (responses[i]) if (responses[i].error || responses[i].dropped) fail($sformatf("race operation %0d: transfer %0d got ERROR", operation, i));
      if (responses[$].rdata < responses[0].rdata) fail("CODEWORDS went down");
      latest_count = responses[$].rdata;
      pin_bound = complete_before(responses[$ - 1].end_time);

      // Count operations that met a codeword still being counted on the same counter
      pending_updates = 0;
      for (int i = responses[0].rdata; i < pin_bound; i++) pending_updates += model.updates_of(i, bin, counter);
      if (pending_updates > 0) contested++;
      if (kind == 0) begin
        model.counter_range(bin, counter, 0, responses[0].rdata, pin_bound, preload_count, low, high);
        if (responses[1].rdata < low || responses[1].rdata > high)
          fail($sformatf("race read of bin %0d counter %0d gave %0d, the model allows %0d to %0d", bin, counter, responses[1].rdata, low, high));
        reads++;
      end else begin
        model.add_preload(bin, counter, value, responses[0].rdata, pin_bound);
        preload_last[key] = pin_bound;
        preloads++;
        if (kind == 2) begin
          model.counter_range(bin, counter, 0, pin_bound, pin_bound, model.preloads.size(), low, high);
          if (responses[2].rdata < low || responses[2].rdata > high)
            fail($sformatf("read after a preload of bin %0d counter %0d gave %08h, the model allows %08h to %08h", bin, counter,
                           responses[2].rdata, low, high));
          reads++;
        end
      end
      if (operation % 12 == 11)
        note($sformatf("%0d reads and %0d preloads, %0d of them with a codeword for that counter still being counted", reads, preloads, contested));
    end
    stream_remaining = 0;
    drain(count);
    if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));
    bin_list = '{5, 13};
    compare_bins(bin_list, 0, model.size(), "race bins");
  endtask

  // Clear under traffic
  task automatic run_clear();
    int round_start;
    int count;
    int cut;
    int bin_list[$];
    int positions[$];
    longint held_before;
    longint resume_delay;
    longint first_resume_delay;
    bit [31:0] count_before;
    bit [31:0] data;
    realtime clear_start;
    realtime clear_end;

    // Each round drains the stream after its clear, so that every cut can be checked
    for (int round = 0; round < 3; round++) begin
      round_start = model.size();
      start_stream(1000, KIND_WORKLOAD, 0, 48, 63, 40);
      while (model.size() < round_start + 5 + round) @(negedge fe_clk);
      wait_ns($urandom_range(0, 1000));
      clear_under_traffic(clear_start, clear_end);
      while (model.size() < round_start + 10 + round) @(negedge fe_clk);
      stream_remaining = 0;
      drain(count);
      cut = model.size() - count;
      check_clear_cut(cut, clear_start, clear_end, MODE_A_PERIOD);
    end

    // Clear while codewords of bin 63 are inside the decoder
    // Bin 63 lies in the last words of its bank, which the zeroing reaches last, so an update that slips past
    // the start of the zeroing is wiped while CODEWORDS still counts it.
    for (int round = 0; round < 3; round++) begin
      round_start = model.size();
      start_stream(1000, KIND_WORKLOAD, 0, 63, 63);
      while (model.size() < round_start + 4) @(negedge fe_clk);
      wait_ns($urandom_range(0, 1000));
      clear_under_traffic(clear_start, clear_end);
      while (model.size() < round_start + 8) @(negedge fe_clk);
      stream_remaining = 0;
      drain(count);
      cut = model.size() - count;
      check_clear_cut(cut, clear_start, clear_end, MODE_A_PERIOD);
      bin_list.delete();
      bin_list.push_back(63);
      compare_bins(bin_list, cut, model.size(), "bin 63 after a clear");
    end

    // Clear while a lone codeword is half received and the rest of the decoder is empty
    // The codeword's first beat left the FIFO long before the request, so it must be counted before the zeroing.
    for (int round = 0; round < 2; round++) begin
      drain(count);
      round_start = model.size();
      start_stream(1, KIND_WORKLOAD, 0, 63, 63);
      wait_ns(60 * MODE_A_PERIOD);
      clear_under_traffic(clear_start, clear_end);
      start_stream(3, KIND_WORKLOAD, 0, 63, 63);
      drain(count);
      cut = model.size() - count;
      if (cut != round_start + 1) fail($sformatf("clear during a lone codeword kept %0d codewords, expected 3", count));
      bin_list.delete();
      bin_list.push_back(63);
      compare_bins(bin_list, cut, model.size(), "bin 63 after a clear during a lone codeword");
    end

    // Clear behind a lone error-free codeword, started in each phase of four fe_clk cycles
    // The zeroing starts as soon as the codeword's one update is written, so the decoder must resume the same number
    // of cycles after the codeword's last beat in every round, whatever the phase.
    positions.delete();
    first_resume_delay = -1;
    for (int round = 0; round < 4; round++) begin
      drain(count);
      while (u_source.cycle % 4 != round) @(negedge fe_clk);
      round_start = model.size();
      repeat (3) void'(push_with_errors(0, 63, positions, 0, 0));
      held_before = u_source.held_cycles;
      wait_ns((50 + 9 * round) * MODE_A_PERIOD);
      clear_under_traffic(clear_start, clear_end);
      drain(count);
      cut = model.size() - count;
      if (cut != round_start + 1) fail($sformatf("clear behind a lone error-free codeword kept %0d codewords, expected 2", count));
      if (u_source.held_cycles == held_before) begin
        fail("sym_ready never fell behind a clear with two codewords waiting");
        continue;
      end

      // Compare the resume with the first round
      resume_delay = u_source.last_held_cycle + 1 - model.records[round_start].last_cycle;
      note($sformatf("round %0d: the decoder resumed %0d fe_clk cycles after the lone codeword's last beat", round, resume_delay));
      if (first_resume_delay < 0) first_resume_delay = resume_delay;
      else if (resume_delay != first_resume_delay)
        fail($sformatf("the clear ended %0d cycles after the lone codeword in round %0d, %0d in round 0", resume_delay, round,
                       first_resume_delay));
    end
    bin_list.delete();
    bin_list.push_back(63);
    compare_bins(bin_list, cut, model.size(), "bin 63 after clears behind an error-free codeword");

    // Writing 0 starts nothing
    ahb_read(CODEWORDS_ADDRESS, count_before);
    ahb_write(CLEAR_ADDRESS, 0);
    check_register(CLEAR_ADDRESS, 0, "CLEAR after writing 0");
    ahb_read(STATUS_ADDRESS, data);
    if (data[STATUS_CLEARING]) fail("writing 0 to CLEAR started a clear");
    ahb_read(CODEWORDS_ADDRESS, data);
    if (data != count_before) fail("writing 0 to CLEAR changed CODEWORDS");

    bin_range(bin_list, 48, 63);
    compare_bins(bin_list, cut, model.size(), "bins 48 to 63");
  endtask

  // Resets: each alone and both together, at their minimum lengths, in mid-traffic
  task automatic run_resets();
    request_t requests[$];
    response_t responses[$];
    response_t response;
    bit [31:0] data;
    bit [31:0] quiet_value;
    bit [31:0] new_value;
    bit [31:0] count_before;
    realtime fall_time;
    int count;
    int bin_list[$];
    int operation_number;
    int status_number;
    int mode_number;

    // rst_n alone in mode B and RS(528,514), with an access at the first hclk edge after release
    write_mode(1);
    write_code_quiet(1);
    start_stream(1000, KIND_WORKLOAD, 0, 0, 7);
    while (model.size() < 3) @(negedge fe_clk);
    wait_ns($urandom_range(100, 900));
    @(posedge hclk);
    wait_ns(2);
    core_reset_begin();
    fall_time = $realtime;
    u_source.push_stray(3, 0);
    note("rst_n low for 100 ns in mid-traffic");
    @(posedge hclk);
    wait_ns(1);
    operation_number = u_master.submit(read_request(MODE_ADDRESS));
    status_number = u_master.submit(read_request(STATUS_ADDRESS));
    wait_ns(fall_time + CORE_RESET_LENGTH - $realtime);
    wait_clear_of_edges();
    core_reset_end();
    ahb_expect_error(read_request(CODE_ADDRESS), "CODE read at the first hclk edge after rst_n rose", 0);
    u_master.wait_for(operation_number, response);
    if (!response.error || response.waits != 0) fail("MODE read during rst_n did not get an ERROR at once");
    u_master.wait_for(status_number, response);
    if (response.error || response.rdata[STATUS_RESET] != 1) fail("STATUS read during rst_n did not show RESET");
    check_register(MODE_ADDRESS, 0, "MODE after rst_n");
    check_register(CODE_ADDRESS, 0, "CODE after rst_n");
    requests.delete();
    requests.push_back(read_request(bin_address(2, 3)));
    requests.push_back(read_request(STATUS_ADDRESS));
    u_master.pipeline(requests, responses);
    if (!responses[0].error && responses[1].rdata[STATUS_CLEARING]) fail("a bin read was answered OKAY during the clear after reset");
    wait_clear_done("rst_n alone");
    wait_status(STATUS_SOURCE, 0, 100, "core clock source after rst_n");

    // rst_n alone, with an access at the third hclk edge after release
    while (model.size() < 3) @(negedge fe_clk);
    wait_ns($urandom_range(100, 900));
    @(posedge hclk);
    wait_ns(12);
    core_reset_begin();
    fall_time = $realtime;
    wait_ns(CORE_RESET_LENGTH);
    wait_clear_of_edges();
    core_reset_end();
    repeat (2) @(posedge hclk);
    ahb_expect_okay(read_request(MODE_ADDRESS), "MODE read at the third hclk edge after rst_n rose", data);
    if (data != 0) fail("MODE is not 0 after rst_n");
    if (u_master.finished.size() != 0) fail("bench: stale AHB responses");
    ahb_read(CODEWORDS_ADDRESS, data);
    if (data != 0) fail($sformatf("CODEWORDS reads %0d during the clear after reset", data));
    wait_clear_done("rst_n alone, third edge");
    note("rst_n alone applied twice; now ahb_hresetn over the cycles of a bin access");

    // ahb_hresetn alone, swept over the cycles of a bin access, in mode B and RS(528,514)
    write_mode(1);
    stream_remaining = 0;
    wait_stream_sent();
    write_code_quiet(1);
    start_stream(1000, KIND_WORKLOAD, 0, 0, 7);
    quiet_value = 32'h0BAD_F00D;
    preload_counter(40, 9, quiet_value);
    ahb_read(CODEWORDS_ADDRESS, count_before);
    for (int k = 0; k < 10; k++) begin
      new_value = 32'h2000_0000 + k;
      @(posedge hclk);
      wait_ns(1);
      if (k % 2 == 0) operation_number = u_master.submit(write_request(bin_address(40, 9), new_value));
      else operation_number = u_master.submit(read_request(bin_address(40, 9)));
      @(posedge hclk);
      repeat (k) @(posedge hclk);
      wait_ns(2);
      wait_clear_of_edges();
      ahb_hresetn = 0;
      fall_time = $realtime;

      // Offer a write of CODE while the bus is in reset and on the first edge after it: both must be ignored
      @(negedge hclk);
      if (!ahb_hreadyout) fail("HREADYOUT low during ahb_hresetn");
      if (k % 2 == 0) begin
        u_master.raw_begin();
        u_master.raw_drive(write_request(CODE_ADDRESS, 0));
        u_master.raw_data(0);
      end
      @(negedge hclk);
      if (!ahb_hreadyout) fail("HREADYOUT low during ahb_hresetn");
      wait_ns(fall_time + 2 * HCLK_PERIOD - $realtime);
      wait_clear_of_edges();
      ahb_hresetn = 1;
      u_master.wait_for(operation_number, response);
      if (!response.dropped && (response.error || (k % 2 == 1 && response.rdata != quiet_value)))
        fail($sformatf("bin access finished before ahb_hresetn went wrong (data %08h)", response.rdata));
      if (k % 2 == 0) begin
        @(posedge hclk);
        @(negedge hclk);
        u_master.raw_idle();
        u_master.raw_end();
      end

      // First access that the slave takes
      check_register(CODE_ADDRESS, 1, k % 2 ? "CODE read at the third hclk edge after ahb_hresetn rose" : "CODE after a write offered during ahb_hresetn");
      check_register(MODE_ADDRESS, 1, "MODE after ahb_hresetn");
      read_counter(40, 9, data, response);
      if (response.error) fail("bin read after ahb_hresetn got ERROR");
      if (k % 2 == 0 && data == new_value) begin
        model.add_preload(40, 9, new_value, model.size(), model.size());
        quiet_value = new_value;
      end else if (data != quiet_value) begin
        fail($sformatf("bin 40 counter 9 reads %08h after ahb_hresetn, expected %08h or %08h", data, quiet_value, new_value));
      end
      wait_ns(20 * HCLK_PERIOD);
      read_counter(40, 9, data, response);
      if (data != quiet_value) fail($sformatf("bin 40 counter 9 changed to %08h after ahb_hresetn", data));
    end
    ahb_read(CODEWORDS_ADDRESS, data);
    if (data < count_before) fail("CODEWORDS went back across ahb_hresetn");
    check_register(STATUS_ADDRESS, 1 << STATUS_SOURCE, "STATUS after ahb_hresetn");
    note("ahb_hresetn applied at ten points of a bin access; now right after a preload passed to the core");

    // ahb_hresetn at the edge after a preload is passed to the core, while a clock change-over holds the core up
    // The preload must still land, and a bin read offered at the first edge after the reset waits for it.
    for (int k = 0; k < 4; k++) begin
      new_value = 32'h3000_0000 + k;
      @(posedge hclk);
      wait_ns(1);
      mode_number = u_master.submit(write_request(MODE_ADDRESS, 1 - mode_now));

      // Offer the preload right behind the MODE write, or a cycle later in the second pair
      if (k >= 2) begin
        @(posedge hclk);
        wait_ns(1);
      end
      operation_number = u_master.submit(write_request(bin_address(40, 9), new_value));

      // Reset the bus just after the edge that passes the preload to the core
      repeat (k >= 2 ? 2 : 3) @(posedge hclk);
      wait_ns(2);
      wait_clear_of_edges();
      ahb_hresetn = 0;
      fall_time = $realtime;
      u_master.wait_for(mode_number, response);
      if (response.error || response.dropped) fail("MODE write just before ahb_hresetn did not complete");
      mode_now = 1 - mode_now;
      wait_ns(fall_time + 2 * HCLK_PERIOD - $realtime);
      wait_clear_of_edges();
      ahb_hresetn = 1;
      u_master.wait_for(operation_number, response);

      // Read the counter at the first edge that the slave takes
      read_counter(40, 9, data, response);
      if (response.error || response.dropped)
        fail("bin read behind a preload cut by ahb_hresetn did not get OKAY");
      else if (data != new_value)
        fail($sformatf("bin 40 counter 9 reads %08h behind a preload cut by ahb_hresetn, expected %08h", data, new_value));
      else
        note($sformatf("bin read behind a preload cut by ahb_hresetn waited %0d hclk cycles", response.waits));
      model.add_preload(40, 9, new_value, model.size(), model.size());
      quiet_value = new_value;
      wait_status(STATUS_SOURCE, 1'(mode_now), 100, "core clock source after a change-over cut by ahb_hresetn");
    end
    note("a preload passed to the core landed across ahb_hresetn; now both resets together");

    // Both resets together
    wait_ns($urandom_range(100, 900));
    @(posedge hclk);
    wait_ns(2);
    core_reset_begin();
    ahb_hresetn = 0;
    wait_ns(CORE_RESET_LENGTH);
    wait_clear_of_edges();
    ahb_hresetn = 1;
    core_reset_end();
    check_register(MODE_ADDRESS, 0, "MODE after both resets");
    check_register(CODE_ADDRESS, 0, "CODE after both resets");
    wait_clear_done("both resets");

    // rst_n during a clear
    while (model.size() < 2) @(negedge fe_clk);
    ahb_write(CLEAR_ADDRESS, 1);
    wait_ns($urandom_range(50, 800));
    ahb_read(STATUS_ADDRESS, data);
    if (!data[STATUS_CLEARING]) fail("the clear ended count_before rst_n could meet it");
    pulse_core_reset(CORE_RESET_LENGTH);
    wait_clear_done("rst_n during a clear");
    note("rst_n met a clear; now rst_n over the cycles of a bin read");

    // rst_n swept over the cycles of a bin read
    for (int k = 0; k < 10; k++) begin
      @(posedge hclk);
      wait_ns(1);
      operation_number = u_master.submit(read_request(bin_address(40, 9)));
      @(posedge hclk);
      repeat (k) @(posedge hclk);
      wait_ns(3);
      core_reset_begin();
      fall_time = $realtime;
      u_master.wait_for(operation_number, response);
      if (response.dropped) fail("bin read dropped by rst_n");
      else if (!response.error && (response.end_time > fall_time + 3 * HCLK_PERIOD || response.rdata != 0))
        fail($sformatf("bin read ended OKAY with %08h %0.1f ns after rst_n fell", response.rdata, response.end_time - fall_time));
      else if (response.error && response.end_time > fall_time + 4 * HCLK_PERIOD)
        fail($sformatf("bin read got its ERROR %0.1f ns after rst_n fell", response.end_time - fall_time));
      wait_ns(fall_time + CORE_RESET_LENGTH - $realtime);
      wait_clear_of_edges();
      core_reset_end();
      wait_clear_done("rst_n during a bin read");
    end

    // Bins hold the codewords since the last reset
    while (model.size() < 3) @(negedge fe_clk);
    stream_remaining = 0;
    drain(count);
    if (count != model.size()) fail($sformatf("%0d codewords complete at the pins since reset, CODEWORDS shows %0d", model.size(), count));
    bin_range(bin_list, 0, 7);
    bin_list.push_back(40);
    compare_bins(bin_list, 0, model.size(), "bins 0 to 7 and 40");
  endtask

  // CODE written under a continuous stream, timed against first beats
  task automatic timed_code_write(int code, longint first_serial, bit old_side, output realtime write_end);
    realtime window;
    realtime predicted;
    realtime data_end;
    response_t response;
    window = 2 * HCLK_PERIOD + 3 * fe_period;
    forever begin
      @(posedge hclk);
      wait_ns(1);
      predicted = u_source.last_transfer_time + (first_serial - u_source.last_serial) * fe_period;
      data_end = hclk_rise + 2 * HCLK_PERIOD;
      if (old_side && data_end > predicted + 0.5 && data_end <= predicted + HCLK_PERIOD + 0.5) break;
      if (!old_side && predicted - data_end > window + 0.5 && predicted - data_end <= window + HCLK_PERIOD + 0.5) break;
      if (predicted < $realtime) begin
        fail("bench: missed the time for a CODE write");
        break;
      end
    end
    u_master.transfer(write_request(CODE_ADDRESS, code), response);
    write_end = response.end_time;
    if (response.error || response.waits != 0) fail("CODE write under traffic was not a zero-wait OKAY");
    u_source.code_window = 1;
    wait_ns(write_end + window - $realtime);
    u_source.code_window = 0;
    u_source.code_now = code;
    stream_code = code;
  endtask

  task automatic run_code_change();
    int codes[16];
    int target[4];
    int new_code[4];
    bit old_side[4];
    longint first_serial[16];
    realtime write_end[4];
    realtime margin;
    int offset;
    int count;
    int bin_list[$];
    codes = '{0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0};
    target = '{3, 7, 10, 12};
    new_code = '{1, 0, 1, 0};
    old_side = '{1, 0, 0, 1};
    for (int round = 0; round < 2; round++) begin
      if (round == 1) write_mode(1);
      note($sformatf("continuous stream in mode %s with four CODE changes", round ? "B" : "A"));
      offset = model.size();
      foreach (first_serial[i]) first_serial[i] = -1;
      fork
        begin
          for (int i = 0; i < 16; i++) begin
            while (u_source.beats.size() > 150) @(negedge fe_clk);
            first_serial[i] = push_random(codes[i], 16 * round + i, KIND_WORKLOAD, 0);
          end
        end
      join_none
      for (int change = 0; change < 4; change++) begin
        while (first_serial[target[change]] < 0) @(negedge fe_clk);
        timed_code_write(new_code[change], first_serial[target[change]], old_side[change], write_end[change]);
      end
      wait_stream_sent();
      drain(count);
      if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));

      // Confirm how each write fell against the first beats
      for (int change = 0; change < 4; change++) begin
        margin = model.records[offset + target[change]].first_time - write_end[change];
        if (old_side[change] && margin >= 0) fail("bench: CODE write ended count_before the first beat it should follow");
        if (!old_side[change] && margin <= 2 * HCLK_PERIOD + 3 * fe_period) fail("bench: CODE write too close to the next first beat");
        note($sformatf("CODE %0d written, first beat of codeword %0d at %0.1f ns from the end of the write", new_code[change],
                       target[change], margin));
      end
    end
    bin_range(bin_list, 0, 31);
    compare_bins(bin_list, 0, model.size(), "code change bins");
  endtask

  // AHB-Lite protocol cases
  task automatic run_ahb();
    request_t request;
    request_t requests[$];
    response_t responses[$];
    response_t response;
    bit [31:0] data;
    bit [13:0] bad_address[$];
    int count;
    int bin_list[$];

    // IDLE, BUSY and unselected transfers do nothing and get a zero-wait OKAY
    request = write_request(MODE_ADDRESS, 1);
    request.trans = TRANS_IDLE;
    ahb_expect_okay(request, "IDLE write to MODE", data);
    request.trans = TRANS_BUSY;
    ahb_expect_okay(request, "BUSY write to MODE", data);
    request.trans = TRANS_NONSEQ;
    request.select = 0;
    ahb_expect_okay(request, "unselected write to MODE", data);
    check_register(MODE_ADDRESS, 0, "MODE after IDLE, BUSY and unselected writes");

    // Wrong sizes, unaligned and unmapped addresses get a two-cycle ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      request = write_request(CODE_ADDRESS, 1);
      request.size = 3'(size);
      ahb_expect_error(request, $sformatf("write of size %0d", size), 0);
      request = read_request(bin_address(3, 4));
      request.size = 3'(size);
      ahb_expect_error(request, $sformatf("bin read of size %0d", size), 0);
    end
    bad_address = '{14'h0001, 14'h0002, 14'h0006, 14'h000B, 14'h2001, 14'h2002, 14'h3FFF, 14'h0014, 14'h0018, 14'h0100, 14'h1000,
                    14'h1FFC};
    foreach (bad_address[i]) begin
      ahb_expect_error(read_request(bad_address[i]), $sformatf("read of 0x%04h", bad_address[i]), 0);
      ahb_expect_error(write_request(bad_address[i], 1), $sformatf("write of 0x%04h", bad_address[i]), 0);
    end
    check_register(CODE_ADDRESS, 0, "CODE after refused writes");
    check_register(MODE_ADDRESS, 0, "MODE after refused writes");
    check_register(CLEAR_ADDRESS, 0, "CLEAR after refused writes");

    // A transfer queued behind an ERROR is taken once the ERROR ends
    requests.delete();
    requests.push_back(read_request(14'h0100));
    requests.push_back(read_request(CODE_ADDRESS));
    requests.push_back(write_request(14'h0040, 1));
    requests.push_back(write_request(CODE_ADDRESS, 1));
    requests.push_back(read_request(CODE_ADDRESS));
    u_master.pipeline(requests, responses);
    if (!responses[0].error || responses[1].error || responses[1].rdata != 0 || !responses[2].error || responses[3].error ||
        responses[4].error || responses[4].rdata != 1)
      fail("transfers behind an ERROR response went wrong");

    // Read-only registers ignore writes
    ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    check_register(STATUS_ADDRESS, 0, "STATUS after a write");
    ahb_write(CODEWORDS_ADDRESS, 32'h1234_5678);
    check_register(CODEWORDS_ADDRESS, 0, "CODEWORDS after a write");

    // Unused bits read 0; a write is seen by the read right behind it
    requests.delete();
    requests.push_back(write_request(CODE_ADDRESS, 32'hFFFF_FFFE));
    requests.push_back(read_request(CODE_ADDRESS));
    requests.push_back(write_request(CODE_ADDRESS, 32'hFFFF_FFFF));
    requests.push_back(read_request(CODE_ADDRESS));
    requests.push_back(write_request(CODE_ADDRESS, 0));
    requests.push_back(read_request(CODE_ADDRESS));
    requests.push_back(write_request(MODE_ADDRESS, 32'hFFFF_FFFF));
    requests.push_back(read_request(MODE_ADDRESS));
    u_master.pipeline(requests, responses);
    foreach (responses[i]) if (responses[i].error || responses[i].waits != 0) fail($sformatf("register transfer %0d was not a zero-wait OKAY", i));
    if (responses[1].rdata != 0 || responses[3].rdata != 1 || responses[5].rdata != 0 || responses[7].rdata != 1)
      fail($sformatf("CODE and MODE read back %0d, %0d, %0d, %0d, expected 0, 1, 0, 1", responses[1].rdata, responses[3].rdata,
                     responses[5].rdata, responses[7].rdata));
    mode_now = 1;
    wait_status(STATUS_SOURCE, 1, 100, "core clock source");
    write_mode(0);
    u_source.code_now = 0;

    // Bursts are taken as single transfers: INCR4 preloads, INCR reads with a BUSY inside
    requests.delete();
    for (int i = 0; i < 4; i++) begin
      request = write_request(bin_address(50, i), 32'hA000_0000 + i);
      request.trans = i == 0 ? TRANS_NONSEQ : TRANS_SEQ;
      request.burst = BURST_INCR4;
      requests.push_back(request);
    end
    u_master.pipeline(requests, responses);
    foreach (responses[i]) if (responses[i].error) fail("INCR4 preload got ERROR");
    for (int i = 0; i < 4; i++) model.add_preload(50, i, 32'hA000_0000 + i, 0, 0);
    requests.delete();
    for (int i = 0; i < 6; i++) begin
      request = read_request(bin_address(50, i));
      request.trans = i == 0 ? TRANS_NONSEQ : TRANS_SEQ;
      request.burst = BURST_INCR;
      requests.push_back(request);
      if (i == 2) begin
        request.trans = TRANS_BUSY;
        request.address = bin_address(50, 3);
        requests.push_back(request);
      end
    end
    u_master.pipeline(requests, responses);
    foreach (responses[i]) if (responses[i].error) fail("INCR burst read got ERROR");
    if (responses[0].rdata != 32'hA000_0000 || responses[1].rdata != 32'hA000_0001 || responses[2].rdata != 32'hA000_0002 ||
        responses[3].waits != 0 || responses[4].rdata != 32'hA000_0003 || responses[5].rdata != 0 || responses[6].rdata != 0)
      fail("INCR burst read returned the wrong counters");
    foreach (responses[i]) if (i != 3 && responses[i].waits > 30)
      fail($sformatf("bin read waited %0d hclk cycles", responses[i].waits));
    note($sformatf("bin reads wait %0d hclk cycles", responses[0].waits));

    // An address phase with HREADY low belongs to another slave's wait state and is not taken
    u_master.raw_begin();
    hready_force = 1;
    u_master.raw_drive(write_request(MODE_ADDRESS, 1));
    @(negedge hclk);
    u_master.raw_idle();
    u_master.raw_data(1);
    hready_force = 0;
    u_master.raw_end();
    check_register(MODE_ADDRESS, 0, "MODE after a write offered with HREADY low");

    // CLEAR written 0 does nothing
    ahb_write(CLEAR_ADDRESS, 0);
    check_register(STATUS_ADDRESS, 0, "STATUS after writing 0 to CLEAR");

    // Light traffic, then every touched bin
    start_stream(12, KIND_LIGHT, 5, 0, 3);
    drain(count);
    if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));
    bin_list = '{0, 1, 2, 3, 50};
    compare_bins(bin_list, 0, model.size(), "bins 0 to 3 and 50");
  endtask

  // Each run is its own process, so that Verilator compiles every run as a function of its own
  bit runs_may_start = 0;
  bit run_finished = 0;

  initial begin
    wait (runs_may_start);
    if (test_name == "workload_544") begin
      run_workload(0);
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "workload_528") begin
      run_workload(1);
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "mode_b") begin
      run_mode_b();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "switch") begin
      run_switch();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "errors") begin
      run_errors();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "saturate") begin
      run_saturate();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "race") begin
      run_race();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "clear") begin
      run_clear();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "code_change") begin
      run_code_change();
      run_finished = 1;
    end
  end

  initial begin
    wait (runs_may_start);
    if (test_name == "ahb") begin
      run_ahb();
      run_finished = 1;
    end
  end

  initial begin
    string known[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload_544";
    bench_report::test_name = test_name;
    if ($value$plusargs("period_ns=%f", stated_period)) note($sformatf("stated clock period %0.4f ns", stated_period));
    known = '{"workload_544", "workload_528", "mode_b", "switch", "errors", "saturate", "race", "clear", "resets",
              "code_change", "ahb"};
    reed_solomon::build_tables();
    model = new;
    u_source.attach(model);
    power_up();
    if (known.find(name) with (name == test_name).size() == 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    runs_may_start = 1;
    wait (run_finished);
    finish_run();
  end

endmodule

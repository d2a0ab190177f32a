diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
     },
     {
       "port": "scan_clk",
-      "period_ns": null,
+      "period_ns": 40.0,
       "target_ns": 40.0
     }
   ],
@@ -81,7 +81,8 @@
       "+test=clear",
       "+test=resets",
       "+test=code_change",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=uncorrectable"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/cuesta_bench_pkg.sv b/tb/cuesta_bench_pkg.sv
--- a/tb/cuesta_bench_pkg.sv
+++ b/tb/cuesta_bench_pkg.sv
@@ -14,6 +14,7 @@
   localparam int STATUS_CLEARING = 1;
   localparam int STATUS_SOURCE = 2;
   localparam int STATUS_SATURATED = 3;
+  localparam int STATUS_UNCORRECTABLE = 4;
 
   localparam bit [1:0] TRANS_IDLE = 2'b00;
   localparam bit [1:0] TRANS_BUSY = 2'b01;
diff -ruN a/tb/cuesta_bin_model_pkg.sv b/tb/cuesta_bin_model_pkg.sv
--- a/tb/cuesta_bin_model_pkg.sv
+++ b/tb/cuesta_bin_model_pkg.sv
@@ -118,6 +118,12 @@
       end
     endfunction
 
+    // Uncorrectable codewords from start on, below last. Each raises STATUS.UNCORRECTABLE after the clear at start.
+    function void uncorrectable_codewords(int start, int last, ref int indices[$]);
+      indices.delete();
+      for (int index = start; index < last && index < records.size(); index++) if (records[index].uncorrectable) indices.push_back(index);
+    endfunction
+
     // Range of every counter once codewords start to last are all counted
     function void final_ranges(int start, int last, ref longint unsigned low[64][32], ref longint unsigned high[64][32]);
       int preload_index[64][32];
diff -ruN a/tb/cuesta_jta_tb.sv b/tb/cuesta_jta_tb.sv
--- a/tb/cuesta_jta_tb.sv
+++ b/tb/cuesta_jta_tb.sv
@@ -15,6 +15,10 @@
   localparam int MOST_ERRORS = 30;
   localparam int LOST_UPDATE_CYCLES = 265;
   localparam int SATURATED_HCLK_CYCLES = 8;
+  localparam int UNCORRECTABLE_CYCLES = 265;
+  localparam int UNCORRECTABLE_HCLK_CYCLES = 8;
+  localparam int CHANGE_OVER_CYCLES = 8;
+  localparam realtime SCAN_PERIOD = 40.0;
 
   localparam int KIND_WORKLOAD = 0;
   localparam int KIND_RACE = 1;
@@ -34,8 +38,10 @@
   realtime ref_rise = 0;
   realtime hclk_rise = 0;
 
-  // scan_clk stands still, since test_mode stays low in every run
+  // scan_clk stands still unless a test runs in test mode, where it follows fe_clk and hclk is held low
   logic scan_clk = 0;
+  bit scan_running = 0;
+  bit hclk_held = 0;
 
   // Resets and static inputs
   logic rst_n = 0;
@@ -44,6 +50,7 @@
   logic scan_en = 0;
   logic [7:0] scan_in = 0;
   logic [256:0] pt_in = 0;
+  wire bus_clk = test_mode ? scan_clk : hclk;
 
   // Pins
   wire [39:0] sym_data;
@@ -78,8 +85,14 @@
   int next_tag = 0;
   realtime stated_period = 0;
 
-  // First codeword after the clear that last lowered STATUS.SATURATED
+  // First codeword after the clear that last lowered STATUS.SATURATED and STATUS.UNCORRECTABLE
+  // flag_start_known is low from a write to CLEAR until the bench has learnt where that clear cut the codewords.
   int flag_start = 0;
+  bit flag_start_known = 1;
+  realtime core_reset_time = -1e9;
+
+  // Address phases of MODE writes, for the change-over allowance of STATUS.UNCORRECTABLE
+  realtime mode_write_times[$];
 
   // Background stream
   int stream_remaining = 0;
@@ -146,7 +159,7 @@
   );
 
   cuesta_ahb_master u_master (
-    .hclk      (hclk),
+    .hclk      (bus_clk),
     .hresetn   (ahb_hresetn),
     .hsel      (ahb_hsel),
     .haddr     (ahb_haddr),
@@ -170,8 +183,10 @@
       fe_period = $realtime - fe_rise;
       fe_rise = $realtime;
       fe_clk = 1;
+      if (scan_running) scan_clk = 1;
       #(fe_half);
       fe_clk = 0;
+      scan_clk = 0;
       #(fe_half);
     end
   end
@@ -190,8 +205,10 @@
   initial begin
     #4.1;
     forever begin
-      hclk_rise = $realtime;
-      hclk = 1;
+      if (!hclk_held) begin
+        hclk_rise = $realtime;
+        hclk = 1;
+      end
       #(HCLK_PERIOD / 2);
       hclk = 0;
       #(HCLK_PERIOD / 2);
@@ -244,7 +261,9 @@
   int pt_edges = 0;
   int pt_errors = 0;
 
+  // The pass-through runs on scan_clk in test mode, so its check starts again after it
   always @(negedge ref_clk) begin
+    if (test_mode) pt_edges = 0;
     if (pt_edges >= 3 && pt_out !== pt_history[1]) begin
       pt_errors++;
       if (pt_errors <= 3) fail($sformatf("pt_out is not pt_in of two ref_clk cycles earlier (bits differ: %0d)", $countones(pt_out ^ pt_history[1])));
@@ -256,7 +275,7 @@
   end
 
   always @(negedge hclk) begin
-    if (scan_out !== 8'h00) fail($sformatf("scan_out is %02h with test_mode low", scan_out));
+    if (!test_mode && scan_out !== 8'h00) fail($sformatf("scan_out is %02h with test_mode low", scan_out));
   end
 
   // Timing helpers
@@ -269,7 +288,7 @@
 
   // Move asynchronous inputs clear of every clock edge, so that the bench knows which side of an edge they fall on
   task automatic wait_clear_of_edges();
-    while (near_edge(fe_rise, fe_period) || near_edge(ref_rise, REF_PERIOD) || near_edge(hclk_rise, HCLK_PERIOD)) #0.1;
+    while (near_edge(fe_rise, fe_period) || near_edge(ref_rise, REF_PERIOD) || (!hclk_held && near_edge(hclk_rise, HCLK_PERIOD))) #0.1;
   endtask
 
   task automatic set_fe_period(realtime period);
@@ -299,10 +318,12 @@
     data = response.rdata;
     if (response.dropped || response.error) fail($sformatf("read of 0x%04h got %s", address, outcome_text(response)));
     else if (is_register(address) && response.waits != 0) fail($sformatf("read of register 0x%04h waited %0d cycles", address, response.waits));
+    else if (address == STATUS_ADDRESS) void'(judge_uncorrectable(response, "STATUS read"));
   endtask
 
   task automatic ahb_write(bit [13:0] address, bit [31:0] data);
     response_t response;
+    if (address == CLEAR_ADDRESS && data[0]) flag_start_known = 0;
     u_master.transfer(write_request(address, data), response);
     if (response.dropped || response.error) fail($sformatf("write of 0x%04h got %s", address, outcome_text(response)));
     else if (is_register(address) && response.waits != 0) fail($sformatf("write of register 0x%04h waited %0d cycles", address, response.waits));
@@ -324,10 +345,13 @@
     else if (response.waits != 0) fail($sformatf("%s: %0d wait cycles where none were due", what, response.waits));
   endtask
 
+  // STATUS.UNCORRECTABLE is held to the model in ahb_read, so it is left out of the comparison here
   task automatic check_register(bit [13:0] address, bit [31:0] expected, string what);
     bit [31:0] data;
+    bit [31:0] mask;
+    mask = address == STATUS_ADDRESS ? ~(32'h1 << STATUS_UNCORRECTABLE) : 32'hFFFF_FFFF;
     ahb_read(address, data);
-    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
+    if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
   endtask
 
   task automatic wait_status(int bit_index, bit value, int most_reads, string what);
@@ -423,8 +447,9 @@
   task automatic core_reset_begin();
     wait_clear_of_edges();
     rst_n = 0;
+    core_reset_time = $realtime;
     model.restart();
-    flag_start = 0;
+    set_flag_start(0);
     u_source.flush();
     u_source.code_now = 0;
     u_source.ready_must_be_low = 1;
@@ -670,6 +695,7 @@
       fail($sformatf("CODEWORDS implies %0d codewords before the clear, out of %0d", cut, model.size()));
       return;
     end
+    set_flag_start(cut);
     if (cut < model.size() && model.records[cut].first_time < request_start - 24 * fe_period)
       fail($sformatf("codeword %0d began at %0.1f ns, before the clear requested at %0.1f ns, yet was counted after it", cut,
                      model.records[cut].first_time, request_start));
@@ -785,6 +811,7 @@
     int polls;
     u_source.hold_transfers = -1;
     u_source.hold_armed = 1;
+    flag_start_known = 0;
     requests.delete();
     requests.push_back(write_request(CLEAR_ADDRESS, 1));
     requests.push_back(read_request(CODEWORDS_ADDRESS));
@@ -795,6 +822,7 @@
     if (responses[1].rdata != 0) fail($sformatf("CODEWORDS reads %0d right after the write to CLEAR", responses[1].rdata));
     if (responses[2].rdata != 1) fail($sformatf("CLEAR reads %0d right after the write to CLEAR", responses[2].rdata));
     if (responses[3].rdata[STATUS_CLEARING] != 1) fail("STATUS.CLEARING is low right after the write to CLEAR");
+    void'(judge_uncorrectable(responses[3], "STATUS right after the write to CLEAR"));
     request_start = responses[0].address_time;
     request_end = responses[0].end_time;
     note($sformatf("clear requested with %0d codewords complete at the pins", model.size()));
@@ -809,6 +837,7 @@
     requests.push_back(read_request(STATUS_ADDRESS));
     u_master.pipeline(requests, responses);
     if (!responses[0].error && responses[1].rdata[STATUS_CLEARING]) fail("a bin read was answered OKAY during a clear");
+    void'(judge_uncorrectable(responses[1], "STATUS during a clear"));
 
     // CODEWORDS reads 0 until the clear ends
     requests.delete();
@@ -1031,6 +1060,7 @@
       fail($sformatf("%s: STATUS read got %s", what, outcome_text(response)));
       return -1;
     end
+    void'(judge_uncorrectable(response, what));
     due = saturated_due(response);
     if (due >= 0 && response.rdata[STATUS_SATURATED] != due)
       fail($sformatf("%s: STATUS.SATURATED reads %0d where %0d was due (STATUS %08h, address phase ended %0.1f ns)", what,
@@ -1187,7 +1217,7 @@
     stream_remaining = 0;
     drain(count);
     cut = model.size() - count;
-    flag_start = cut;
+    set_flag_start(cut);
     foreach (after[i]) if (judge_saturated(after[i], {what, ", after the clear"}) != 0)
       fail($sformatf("bench: %s: the model lets SATURATED be 1 after the clear", what));
     note($sformatf("%s: SATURATED read 1 in %0d and 0 in %0d reads while CLEARING read 1, then 0 in %0d reads", what,
@@ -1287,6 +1317,7 @@
       fail($sformatf("%s: STATUS read got %s", what, outcome_text(response)));
       return -1;
     end
+    void'(judge_uncorrectable(response, what));
     due = switched_due(response);
     if (due >= 0 && response.rdata[STATUS_SATURATED] != due)
       fail($sformatf("%s: STATUS.SATURATED reads %0d where %0d was due (STATUS %08h, address phase ended %0.1f ns)", what,
@@ -1300,7 +1331,7 @@
     wait_stream_sent();
     ahb_write(CLEAR_ADDRESS, 1);
     wait_clear_done(what);
-    flag_start = model.size();
+    set_flag_start(model.size());
     u_master.transfer(read_request(STATUS_ADDRESS), response);
     if (judge_switched(response, what) != 0) fail($sformatf("bench: %s: the model lets SATURATED be 1 after the clear", what));
     if (response.rdata[STATUS_SATURATED]) fail($sformatf("%s: SATURATED reads 1 after the clear", what));
@@ -1445,6 +1476,489 @@
                      calibration[mode], LOST_UPDATE_CYCLES * slower_period() + (SATURATED_HCLK_CYCLES + 1) * HCLK_PERIOD));
   endtask
 
+  // Uncorrectable flag
+
+  function automatic void set_flag_start(int start);
+    flag_start = start;
+    flag_start_known = 1;
+  endfunction
+
+  // Log MODE write address phases as the bus offers them
+  // A write held by wait states is logged more than once, which only widens the allowance below.
+  always @(posedge hclk) begin
+    if (ahb_hresetn && ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == MODE_ADDRESS) mode_write_times.push_back($realtime);
+  end
+
+  // MODE writes whose change-over can stop core_clk between a last beat at from and a read starting at to
+  function automatic int change_overs(realtime from, realtime to);
+    int count;
+    count = 0;
+    foreach (mode_write_times[i]) if (mode_write_times[i] >= from - 4 * HCLK_PERIOD && mode_write_times[i] <= to) count++;
+    return count;
+  endfunction
+
+  // Time from a codeword's last beat to the start of a read that must show UNCORRECTABLE = 1
+  // The 265 cycles are taken of the slower source, because a codeword can be counted partly on each. A change-over
+  // stops core_clk for a few cycles of each source, and the bench allows eight cycles of the slower one for it.
+  function automatic realtime uncorrectable_limit(realtime last_time, realtime read_start);
+    return (UNCORRECTABLE_CYCLES + CHANGE_OVER_CYCLES * change_overs(last_time, read_start)) * slower_period()
+           + UNCORRECTABLE_HCLK_CYCLES * HCLK_PERIOD;
+  endfunction
+
+  // What a STATUS read must show in UNCORRECTABLE: 1, 0, or -1 where either is allowed
+  // RESET reaches hclk through a synchronizer, so a read in the first hclk cycles after rst_n falls may still show
+  // the flag of before the reset.
+  function automatic int uncorrectable_due(response_t response);
+    realtime read_start;
+    realtime last_time;
+    int indices[$];
+    read_start = response.address_time - HCLK_PERIOD;
+    if (test_mode || response.rdata[STATUS_RESET]) return 0;
+    if (response.rdata[STATUS_CLEARING] || !flag_start_known) return -1;
+    if (read_start < core_reset_time + 3 * HCLK_PERIOD) return -1;
+    model.uncorrectable_codewords(flag_start, complete_before(response.end_time), indices);
+    if (indices.size() == 0) return 0;
+    foreach (indices[i]) begin
+      last_time = model.records[indices[i]].last_time;
+      if (read_start >= last_time + uncorrectable_limit(last_time, read_start)) return 1;
+    end
+    return -1;
+  endfunction
+
+  function automatic int judge_uncorrectable(response_t response, string what);
+    int due;
+    if (response.error || response.dropped) return -1;
+    due = uncorrectable_due(response);
+    if (due >= 0 && response.rdata[STATUS_UNCORRECTABLE] != due)
+      fail($sformatf("%s: STATUS.UNCORRECTABLE reads %0d where %0d was due (STATUS %08h, address phase ended %0.1f ns)", what,
+                     response.rdata[STATUS_UNCORRECTABLE], due, response.rdata, response.address_time));
+    return due;
+  endfunction
+
+  // Queue correctable codewords of one code in one bin: error-free, t scattered errors twice, one burst of t, t in
+  // short bursts, a random count below t, and t + 1 errors that lie t symbols from another codeword. Returns how
+  // many were queued.
+  function automatic int push_correctable(int code, int bin);
+    int positions[$];
+    int lengths[$];
+    int indices[$];
+    int g[31];
+    word_t word;
+    int strength;
+    int length;
+    int shift;
+    int count;
+    strength = code_strength(code);
+    length = code_length(code);
+    count = 0;
+
+    // Error-free and up to t errors
+    positions.delete();
+    void'(push_with_errors(code, bin, positions, 0, 0));
+    repeat (2) begin
+      scattered_positions(length, strength, positions);
+      void'(push_with_errors(code, bin, positions, strength, 0));
+    end
+    lengths = '{strength};
+    burst_positions(length, lengths, 1, -1, positions);
+    void'(push_with_errors(code, bin, positions, strength, 0));
+    random_lengths(strength, lengths);
+    burst_positions(length, lengths, 4, -1, positions);
+    void'(push_with_errors(code, bin, positions, strength, 0));
+    count = $urandom_range(1, strength - 1);
+    scattered_positions(length, count, positions);
+    void'(push_with_errors(code, bin, positions, count, 0));
+
+    // Miscorrection
+    reed_solomon::generator(code, g);
+    shift = $urandom_range(0, length - 2 * strength - 1);
+    indices.delete();
+    for (int j = 0; j <= 2 * strength; j++) indices.push_back(j);
+    indices.shuffle();
+    random_codeword(code, word);
+    for (int j = 0; j <= strength; j++) word[shift + indices[j]] ^= g[indices[j]];
+    next_tag++;
+    void'(u_source.push_codeword(word, code, phase_of(bin), next_tag, strength, 0));
+    return 7;
+  endfunction
+
+  // Queue one uncorrectable codeword: kind 0 has more than t errors at random, kind 1 adds g(x)/(x+1), whose
+  // locator is short but has the wrong number of roots. The word is decoded here and drawn again until it fails.
+  function automatic void push_uncorrectable(int code, int bin, int kind);
+    word_t word;
+    int positions[$];
+    int quotient[30];
+    outcome_t outcome;
+    int shift;
+    reed_solomon::generator_quotient(code, quotient);
+    do begin
+      random_codeword(code, word);
+      if (kind == 0) begin
+        scattered_positions(code_length(code), $urandom_range(code_strength(code) + 1, 2 * code_strength(code) + 10), positions);
+        add_errors(word, positions);
+      end else begin
+        shift = $urandom_range(0, code_length(code) - code_parity(code));
+        for (int j = 0; j < code_parity(code); j++) word[shift + j] ^= quotient[j];
+      end
+      outcome = reed_solomon::decode(code, word);
+    end while (!outcome.uncorrectable);
+    next_tag++;
+    void'(u_source.push_codeword(word, code, phase_of(bin), next_tag, 16, 0));
+  endfunction
+
+  // Read STATUS back to back, every read held to the model, until three reads have started limit or more after the
+  // last beat of codeword index. Those three must show UNCORRECTABLE = expected, and so must every read if
+  // every_read is set. Returns the time from the last beat to the start of the address phase of the first read
+  // that showed 1 (-1 for none), the number of reads and the flag in the first read.
+  task automatic watch_uncorrectable(int index, realtime limit, bit expected, bit every_read, string what,
+                                     output realtime rise, output int reads, output bit first_value);
+    int numbers[$];
+    response_t response;
+    realtime read_start;
+    int late_reads;
+    int wrong;
+    rise = -1;
+    late_reads = 0;
+    wrong = 0;
+    reads = 0;
+    repeat (2) numbers.push_back(u_master.submit(read_request(STATUS_ADDRESS)));
+    while (numbers.size() > 0) begin
+      u_master.wait_for(numbers.pop_front(), response);
+      reads++;
+      if (reads == 1) first_value = response.rdata[STATUS_UNCORRECTABLE];
+      if (late_reads < 3 && reads < 3000) numbers.push_back(u_master.submit(read_request(STATUS_ADDRESS)));
+      void'(judge_switched(response, what));
+      if (every_read && response.rdata[STATUS_UNCORRECTABLE] != expected) wrong++;
+      if (model.size() <= index) continue;
+      read_start = response.address_time - HCLK_PERIOD;
+      if (rise < 0 && response.rdata[STATUS_UNCORRECTABLE]) rise = read_start - model.records[index].last_time;
+      if (read_start >= model.records[index].last_time + limit) begin
+        late_reads++;
+        if (response.rdata[STATUS_UNCORRECTABLE] != expected)
+          fail($sformatf("%s: UNCORRECTABLE reads %0d %0.1f ns after the last beat, %0d was due from %0.1f ns", what,
+                         response.rdata[STATUS_UNCORRECTABLE], read_start - model.records[index].last_time, expected, limit));
+      end
+    end
+    if (late_reads < 3) fail($sformatf("%s: codeword %0d did not finish", what, index));
+    if (wrong > 0) fail($sformatf("%s: UNCORRECTABLE read %0d in %0d of %0d reads", what, 1 - expected, wrong, reads));
+  endtask
+
+  // Raise the flag from low with one uncorrectable codeword, and time the rise against the bound of the mode
+  task automatic rise_case(int code, int bin, int kind, string what, output realtime rise);
+    realtime limit;
+    int index;
+    int reads;
+    bit first_value;
+    if (u_source.busy()) fail("bench: uncorrectable codeword queued behind other beats");
+    index = model.size();
+    push_uncorrectable(code, bin, kind);
+    limit = UNCORRECTABLE_CYCLES * core_period() + UNCORRECTABLE_HCLK_CYCLES * HCLK_PERIOD;
+    watch_uncorrectable(index, limit, 1, 0, what, rise, reads, first_value);
+    if (rise < 0) fail($sformatf("%s: UNCORRECTABLE never rose", what));
+    else note($sformatf("%s: UNCORRECTABLE rose %0.1f ns (%0.1f core_clk cycles) after the last beat, bound %0.1f ns, %0d reads",
+                        what, rise, rise / core_period(), limit, reads));
+  endtask
+
+  // Clear with the source idle: free while CLEARING reads 1, then 0
+  task automatic clear_uncorrectable(string what);
+    response_t response;
+    int during[2];
+    int after;
+    int reads;
+    wait_stream_sent();
+    ahb_write(CLEAR_ADDRESS, 1);
+    during = '{0, 0};
+    after = 0;
+    reads = 0;
+    while (after < 4 && reads < 400) begin
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      reads++;
+      if (response.error || response.dropped) begin
+        fail($sformatf("%s: STATUS read got %s", what, outcome_text(response)));
+      end else if (response.rdata[STATUS_CLEARING]) begin
+        during[response.rdata[STATUS_UNCORRECTABLE]]++;
+        void'(judge_switched(response, what));
+      end else begin
+        if (!flag_start_known) set_flag_start(model.size());
+        if (judge_switched(response, what) != 0 || uncorrectable_due(response) != 0)
+          fail($sformatf("bench: %s: the model lets a flag be 1 after the clear", what));
+        if (response.rdata[STATUS_UNCORRECTABLE]) fail($sformatf("%s: UNCORRECTABLE reads 1 after the clear (STATUS %08h)", what, response.rdata));
+        after++;
+      end
+    end
+    if (after < 4) fail($sformatf("%s: the clear did not end", what));
+    note($sformatf("%s: UNCORRECTABLE read 1 in %0d and 0 in %0d reads while CLEARING read 1, then 0 in %0d reads", what,
+                   during[1], during[0], after));
+  endtask
+
+  // Flag in both codes and both modes, with later traffic, clears, resets and a full counter 16
+  task automatic run_uncorrectable();
+    int codes[4];
+    int modes[4];
+    int round_bins[4];
+    int bin_list[$];
+    int count;
+    int index;
+    int reads;
+    bit flag;
+    bit first_value;
+    realtime rise;
+    realtime limit;
+    realtime fall_time;
+    response_t response;
+    bit [31:0] data;
+    string name;
+    codes = '{0, 1, 0, 1};
+    modes = '{0, 0, 1, 1};
+    round_bins = '{3, 17, 38, 52};
+
+    for (int round = 0; round < 4; round++) begin
+      name = $sformatf("mode %s, RS(%0d,514)", modes[round] ? "B" : "A", code_length(codes[round]));
+
+      // Mode and code
+      if (mode_now != modes[round]) begin
+        write_mode(modes[round]);
+        set_fe_period(modes[round] ? 7.35 : MODE_A_PERIOD);
+      end
+      if (u_source.code_now != codes[round]) write_code_quiet(codes[round]);
+
+      // Correctable traffic leaves the flag low
+      index = model.size();
+      count = push_correctable(codes[round], round_bins[round]);
+      limit = UNCORRECTABLE_CYCLES * core_period() + UNCORRECTABLE_HCLK_CYCLES * HCLK_PERIOD;
+      watch_uncorrectable(index + count - 1, limit, 0, 1, {name, ", correctable traffic"}, rise, reads, first_value);
+      note($sformatf("%s: %0d correctable codewords with up to t = %0d errors and a miscorrection, UNCORRECTABLE 0 in %0d reads",
+                     name, count, code_strength(codes[round]), reads));
+
+      // First uncorrectable codeword
+      rise_case(codes[round], round_bins[round], round % 2, {name, ", first uncorrectable codeword"}, rise);
+
+      // Later traffic keeps it high
+      index = model.size();
+      count = push_correctable(codes[round], round_bins[round]);
+      push_uncorrectable(codes[round], round_bins[round], 1 - round % 2);
+      count += 1 + push_correctable(codes[round], round_bins[round]);
+      watch_uncorrectable(index + count - 1, limit, 1, 1, {name, ", later traffic"}, rise, reads, first_value);
+      note($sformatf("%s: %0d later codewords, one uncorrectable, UNCORRECTABLE 1 in %0d reads", name, count, reads));
+      bin_list = '{round_bins[round]};
+      compare_bins(bin_list, flag_start, model.size(), name);
+
+      // Clear lowers it, and the next round raises it again
+      clear_uncorrectable({name, ", clear"});
+    end
+
+    // Clear under traffic
+    clear_saturated(8, 15, "clear under traffic");
+    write_mode(0);
+    set_fe_period(MODE_A_PERIOD);
+    write_code_quiet(0);
+    clear_uncorrectable("mode A, clear after traffic");
+
+    // ahb_hresetn alone with the flag low, then high
+    while (!u_master.idle()) @(negedge hclk);
+    pulse_bus_reset(2 * HCLK_PERIOD);
+    check_saturated("after ahb_hresetn with the flag low", flag);
+    u_master.transfer(read_request(STATUS_ADDRESS), response);
+    if (response.error || response.rdata[STATUS_UNCORRECTABLE]) fail($sformatf("UNCORRECTABLE rose with ahb_hresetn (STATUS %08h)", response.rdata));
+    rise_case(0, 9, 0, "before ahb_hresetn", rise);
+    while (!u_master.idle()) @(negedge hclk);
+    pulse_bus_reset(2 * HCLK_PERIOD);
+    u_master.transfer(read_request(STATUS_ADDRESS), response);
+    void'(judge_switched(response, "after ahb_hresetn with the flag high"));
+    if (response.error || !response.rdata[STATUS_UNCORRECTABLE]) fail($sformatf("UNCORRECTABLE fell with ahb_hresetn (STATUS %08h)", response.rdata));
+    note("ahb_hresetn alone left UNCORRECTABLE at 0 and at 1");
+
+    // rst_n with the flag high: 0 in reset and after the clear that follows
+    wait_stream_sent();
+    core_reset_begin();
+    fall_time = $realtime;
+    wait_ns(3 * HCLK_PERIOD);
+    u_master.transfer(read_request(STATUS_ADDRESS), response);
+    void'(judge_switched(response, "during rst_n"));
+    if (response.error || !response.rdata[STATUS_RESET] || response.rdata[STATUS_UNCORRECTABLE])
+      fail($sformatf("STATUS reads %08h during rst_n, RESET clear or UNCORRECTABLE set", response.rdata));
+    wait_ns(fall_time + CORE_RESET_LENGTH - $realtime);
+    wait_clear_of_edges();
+    core_reset_end();
+    reads = 0;
+    do begin
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      void'(judge_switched(response, "after rst_n"));
+      reads++;
+    end while ((response.error || response.rdata[STATUS_RESET] || response.rdata[STATUS_CLEARING]) && reads < 400);
+    repeat (3) begin
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      void'(judge_switched(response, "after the clear that follows rst_n"));
+      if (response.error || response.rdata[STATUS_UNCORRECTABLE]) fail($sformatf("STATUS reads %08h after rst_n and its clear", response.rdata));
+    end
+    note($sformatf("UNCORRECTABLE read 0 during rst_n and after the clear that follows it (%0d reads)", reads));
+    rise_case(0, 30, 1, "after rst_n", rise);
+    bin_list = '{9, 30};
+    compare_bins(bin_list, flag_start, model.size(), "bins 9 and 30");
+
+    // Counter 16 full: its update is lost, and both flags rise
+    clear_uncorrectable("before a full counter 16");
+    preload_counter(45, 16, 32'hFFFF_FFFF);
+    rise_case(0, 45, 0, "counter 16 of bin 45 at 2^32 - 1", rise);
+    check_saturated("after an uncorrectable codeword on a full counter 16", flag);
+    if (!flag) fail("SATURATED did not rise with the lost update of counter 16");
+    read_counter(45, 16, data, response);
+    if (response.error || data != 32'hFFFF_FFFF) fail($sformatf("bin 45 counter 16 reads %08h after a lost update", data));
+    bin_list = '{45};
+    compare_bins(bin_list, flag_start, model.size(), "bin 45");
+  endtask
+
+  // MODE written while an uncorrectable codeword is in flight, in both directions
+  task automatic run_uncorrectable_switch();
+    realtime calibration[2];
+    realtime rise;
+    realtime limit;
+    realtime first_time;
+    realtime write_end;
+    realtime offset;
+    realtime low_write[2];
+    realtime high_write[2];
+    realtime low_rise[2];
+    realtime high_rise[2];
+    int attempts[2];
+    int counted[2];
+    int index;
+    int reads;
+    int from;
+    bit first_value;
+    longint transfers_before;
+    response_t response;
+    string what;
+
+    // Rise with no MODE write, in each mode
+    for (int mode = 0; mode < 2; mode++) begin
+      if (mode_now != mode) write_mode(mode);
+      rise_case(0, 20 + mode, mode, $sformatf("mode %s, no MODE write", mode ? "B" : "A"), calibration[mode]);
+      clear_uncorrectable($sformatf("mode %s, clear", mode ? "B" : "A"));
+    end
+
+    // Sweep the MODE write from inside the codeword to past the rise, from A to B and back at each step
+    // Offsets run from the first beat, which comes about 1 us before the last one in either mode. A rise counts as
+    // measured where the first read after the MODE write still showed 0.
+    low_write = '{1e9, 1e9};
+    high_write = '{-1e9, -1e9};
+    low_rise = '{1e9, 1e9};
+    high_rise = '{-1e9, -1e9};
+    attempts = '{0, 0};
+    counted = '{0, 0};
+    for (int step = 0; step < 10; step++) begin
+      if (u_source.code_now != step % 2) write_code_quiet(step % 2);
+      for (int direction = 0; direction < 2; direction++) begin
+        from = mode_now;
+        offset = 200 + 320 * step + 7 * direction;
+        what = $sformatf("MODE from %s %0.1f ns after the first beat", from ? "B" : "A", offset);
+
+        // Queue the codeword and write MODE at the offset
+        index = model.size();
+        transfers_before = u_source.transfers;
+        push_uncorrectable(u_source.code_now, 24 + step, (step / 2) % 2);
+        while (u_source.transfers == transfers_before) @(negedge fe_clk);
+        first_time = u_source.last_transfer_time;
+        wait_ns(first_time + offset - $realtime);
+        u_master.transfer(write_request(MODE_ADDRESS, 1 - mode_now), response);
+        if (response.error || response.dropped) fail($sformatf("%s: MODE write got %s", what, outcome_text(response)));
+        mode_now = 1 - mode_now;
+
+        // Poll until past the bound with one change-over
+        limit = (UNCORRECTABLE_CYCLES + CHANGE_OVER_CYCLES) * slower_period() + UNCORRECTABLE_HCLK_CYCLES * HCLK_PERIOD;
+        watch_uncorrectable(index, limit, 1, 0, what, rise, reads, first_value);
+        write_end = response.end_time - model.records[index].last_time;
+        attempts[from]++;
+        if (write_end < low_write[from]) low_write[from] = write_end;
+        if (write_end > high_write[from]) high_write[from] = write_end;
+        if (!first_value && rise >= 0) begin
+          counted[from]++;
+          if (rise < low_rise[from]) low_rise[from] = rise;
+          if (rise > high_rise[from]) high_rise[from] = rise;
+        end
+
+        // Stay high once the new source runs, then clear
+        wait_status(STATUS_SOURCE, 1'(mode_now), 100, {what, ", core clock source"});
+        repeat (2) begin
+          u_master.transfer(read_request(STATUS_ADDRESS), response);
+          void'(judge_switched(response, {what, ", after the change-over"}));
+          if (!response.rdata[STATUS_UNCORRECTABLE]) fail($sformatf("%s: UNCORRECTABLE fell after the change-over", what));
+        end
+        clear_uncorrectable({what, ", clear"});
+      end
+      if (step % 5 == 4) note($sformatf("%0d MODE writes against an uncorrectable codeword", 2 * (step + 1)));
+    end
+    for (int mode = 0; mode < 2; mode++)
+      note($sformatf("from mode %s: %0d MODE writes ending %0.1f to %0.1f ns after the last beat; in the %0d that came before the rise, UNCORRECTABLE rose %0.1f to %0.1f ns after the last beat (%0.1f ns with no MODE write, bound %0.1f ns)",
+                     mode ? "B" : "A", attempts[mode], low_write[mode], high_write[mode], counted[mode], low_rise[mode],
+                     high_rise[mode], calibration[mode], limit));
+  endtask
+
+  // Test mode: an uncorrectable codeword decoded on scan_clk leaves UNCORRECTABLE at 0
+  // scan_clk follows fe_clk at the scan rate, so that the symbol source needs no change, and the master runs on it
+  // while hclk is held low. test_mode changes only while rst_n is low.
+  task automatic run_uncorrectable_test_mode();
+    response_t response;
+    bit [31:0] data;
+    realtime rise;
+    int index;
+    int bin_list[$];
+
+    // Enter test mode
+    while (!u_master.idle()) @(negedge hclk);
+    core_reset_begin();
+    hclk_held = 1;
+    wait (!hclk);
+    wait_ns(HCLK_PERIOD);
+    test_mode = 1;
+    set_fe_period(SCAN_PERIOD);
+    scan_running = 1;
+    repeat (10) @(posedge scan_clk);
+    @(negedge scan_clk);
+    wait_ns(5);
+    u_source.ready_must_be_low = 0;
+    rst_n = 1;
+    wait_clear_done("clear after rst_n in test mode");
+    note("test mode: every clock tree on scan_clk, clear after rst_n done");
+
+    // Decode one uncorrectable codeword on scan_clk
+    index = model.size();
+    push_uncorrectable(0, 21, 0);
+    while (model.size() <= index) @(negedge fe_clk);
+    wait_ns((UNCORRECTABLE_CYCLES + 20) * SCAN_PERIOD);
+    repeat (4) begin
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      void'(judge_switched(response, "test mode"));
+      if (response.error || response.dropped || response.rdata[STATUS_UNCORRECTABLE] || response.rdata[STATUS_SATURATED])
+        fail($sformatf("STATUS reads %08h in test mode after an uncorrectable codeword (%s)", response.rdata, outcome_text(response)));
+    end
+
+    // The codeword was counted as uncorrectable, so the flag was due but for test mode
+    ahb_read(CODEWORDS_ADDRESS, data);
+    if (data != model.size()) fail($sformatf("CODEWORDS reads %0d in test mode, %0d codewords complete at the pins", data, model.size()));
+    read_counter(21, 16, data, response);
+    if (response.error || data != 1) fail($sformatf("bin 21 counter 16 reads %0d in test mode (%s)", data, outcome_text(response)));
+    note($sformatf("test mode: bin 21 counter 16 reads %0d, STATUS.UNCORRECTABLE read 0", data));
+
+    // Leave test mode with both sources running
+    core_reset_begin();
+    scan_running = 0;
+    wait (!scan_clk);
+    test_mode = 0;
+    hclk_held = 0;
+    set_fe_period(MODE_A_PERIOD);
+    wait_ns(CORE_RESET_LENGTH);
+    wait_clear_of_edges();
+    core_reset_end();
+    wait_clear_done("clear after leaving test mode");
+    check_register(STATUS_ADDRESS, 0, "STATUS after leaving test mode");
+
+    // Functional again
+    rise_case(0, 21, 1, "after test mode", rise);
+    bin_list = '{21};
+    compare_bins(bin_list, 0, model.size(), "bin 21");
+  endtask
+
   // Counters preloaded near 2^32 - 1 saturate
   task automatic run_saturate();
     int positions[$];
@@ -1519,7 +2033,7 @@
     // Clear, then the flag cases
     ahb_write(CLEAR_ADDRESS, 1);
     wait_clear_done("clear before the flag cases");
-    flag_start = model.size();
+    set_flag_start(model.size());
     check_saturated("after a clear", flag);
     note("SATURATED high after the lost updates, low after a clear");
     check_saturation_flag();
@@ -1926,6 +2440,7 @@
     if (!response.error || response.waits != 0) fail("MODE read during rst_n did not get an ERROR at once");
     u_master.wait_for(status_number, response);
     if (response.error || response.rdata[STATUS_RESET] != 1) fail("STATUS read during rst_n did not show RESET");
+    else void'(judge_uncorrectable(response, "STATUS read during rst_n"));
     check_register(MODE_ADDRESS, 0, "MODE after rst_n");
     check_register(CODE_ADDRESS, 0, "CODE after rst_n");
     requests.delete();
@@ -1933,6 +2448,7 @@
     requests.push_back(read_request(STATUS_ADDRESS));
     u_master.pipeline(requests, responses);
     if (!responses[0].error && responses[1].rdata[STATUS_CLEARING]) fail("a bin read was answered OKAY during the clear after reset");
+    void'(judge_uncorrectable(responses[1], "STATUS during the clear after reset"));
     wait_clear_done("rst_n alone");
     wait_status(STATUS_SOURCE, 0, 100, "core clock source after rst_n");
 
@@ -2472,12 +2988,22 @@
   end
 
   initial begin
+    wait (runs_may_start);
+    if (test_name == "uncorrectable") begin
+      run_uncorrectable();
+      run_uncorrectable_switch();
+      run_uncorrectable_test_mode();
+      run_finished = 1;
+    end
+  end
+
+  initial begin
     string known[$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload_544";
     bench_report::test_name = test_name;
     if ($value$plusargs("period_ns=%f", stated_period)) note($sformatf("stated clock period %0.4f ns", stated_period));
     known = '{"workload_544", "workload_528", "mode_b", "switch", "errors", "saturate", "race", "clear", "resets",
-              "code_change", "ahb"};
+              "code_change", "ahb", "uncorrectable"};
     reed_solomon::build_tables();
     model = new;
     u_source.attach(model);
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -6,7 +6,7 @@
 
 build=build/bench
 kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
-tests=(workload_544 workload_528 mode_b switch errors saturate race clear resets code_change ahb)
+tests=(workload_544 workload_528 mode_b switch errors saturate race clear resets code_change ahb uncorrectable)
 if [ $# -gt 0 ]; then
   tests=("$@")
 fi

diff -ruN a/tb/cuesta_bench_pkg.sv b/tb/cuesta_bench_pkg.sv
--- a/tb/cuesta_bench_pkg.sv
+++ b/tb/cuesta_bench_pkg.sv
@@ -13,6 +13,7 @@
   localparam int STATUS_RESET = 0;
   localparam int STATUS_CLEARING = 1;
   localparam int STATUS_SOURCE = 2;
+  localparam int STATUS_SATURATED = 3;
 
   localparam bit [1:0] TRANS_IDLE = 2'b00;
   localparam bit [1:0] TRANS_BUSY = 2'b01;
diff -ruN a/tb/cuesta_bin_model_pkg.sv b/tb/cuesta_bin_model_pkg.sv
--- a/tb/cuesta_bin_model_pkg.sv
+++ b/tb/cuesta_bin_model_pkg.sv
@@ -71,6 +71,53 @@
       high = saturate(high);
     endfunction
 
+    // Range of one counter just before codeword index takes its updates, with earlier updates of that codeword
+    // to the same counter already in. A preload that may land on either side of the codeword leaves it open.
+    function void range_before(int bin, int counter, int start, int index, int earlier, output longint unsigned low,
+                               output longint unsigned high);
+      int found;
+      int low_from;
+      int high_from;
+      found = -1;
+      for (int i = 0; i < preloads.size(); i++) begin
+        if (preloads[i].bin == bin && preloads[i].counter == counter && preloads[i].first >= start && preloads[i].first <= index)
+          found = i;
+      end
+      if (found >= 0 && preloads[found].last > index) begin
+        low = 0;
+        high = COUNTER_MAX;
+        return;
+      end
+      low = found >= 0 ? preloads[found].value : 0;
+      high = low;
+      low_from = found >= 0 ? preloads[found].last : start;
+      high_from = found >= 0 ? preloads[found].first : start;
+      for (int i = low_from; i < index; i++) low += updates_of(i, bin, counter);
+      for (int i = high_from; i < index; i++) high += updates_of(i, bin, counter);
+      low = saturate(low + earlier);
+      high = saturate(high + earlier);
+    endfunction
+
+    // First codewords from start on, below last, that surely and that possibly lose an update on a full counter
+    // (-1 for none). STATUS.SATURATED follows the first lost update after the clear at start.
+    function void lost_updates(int start, int last, output int surely, output int possibly);
+      longint unsigned low;
+      longint unsigned high;
+      int earlier;
+      surely = -1;
+      possibly = -1;
+      for (int index = start; index < last && index < records.size(); index++) begin
+        for (int u = 0; u < records[index].updates; u++) begin
+          earlier = 0;
+          for (int v = 0; v < u; v++) if (records[index].counters[v] == records[index].counters[u]) earlier++;
+          range_before(records[index].bin, records[index].counters[u], start, index, earlier, low, high);
+          if (possibly < 0 && high == COUNTER_MAX) possibly = index;
+          if (surely < 0 && low == COUNTER_MAX) surely = index;
+        end
+        if (surely >= 0) return;
+      end
+    endfunction
+
     // Range of every counter once codewords start to last are all counted
     function void final_ranges(int start, int last, ref longint unsigned low[64][32], ref longint unsigned high[64][32]);
       int preload_index[64][32];
diff -ruN a/tb/cuesta_jta_tb.sv b/tb/cuesta_jta_tb.sv
--- a/tb/cuesta_jta_tb.sv
+++ b/tb/cuesta_jta_tb.sv
@@ -13,6 +13,8 @@
   localparam int READY_EDGE_AFTER_RESET = 269;
   localparam realtime WATCHDOG = 1_500_000.0;
   localparam int MOST_ERRORS = 30;
+  localparam int LOST_UPDATE_CYCLES = 265;
+  localparam int SATURATED_HCLK_CYCLES = 8;
 
   localparam int KIND_WORKLOAD = 0;
   localparam int KIND_RACE = 1;
@@ -76,6 +78,9 @@
   int next_tag = 0;
   realtime stated_period = 0;
 
+  // First codeword after the clear that last lowered STATUS.SATURATED
+  int flag_start = 0;
+
   // Background stream
   int stream_remaining = 0;
   int stream_code = 0;
@@ -419,6 +424,7 @@
     wait_clear_of_edges();
     rst_n = 0;
     model.restart();
+    flag_start = 0;
     u_source.flush();
     u_source.code_now = 0;
     u_source.ready_must_be_low = 1;
@@ -876,6 +882,7 @@
     for (int bin = 24; bin < 32; bin++) bin_list.push_back(bin);
     bin_list.push_back(40);
     compare_bins(bin_list, 0, model.size(), "bins 24 to 31 and 40");
+    check_saturation_switch();
   endtask
 
   // Codewords beyond t, miscorrections, framing errors and long bursts
@@ -996,6 +1003,448 @@
     compare_bins(bin_list, 0, model.size(), "error bins");
   endtask
 
+  // Saturation flag
+
+  function automatic realtime core_period();
+    return mode_now ? REF_PERIOD : 2 * fe_half;
+  endfunction
+
+  // What a STATUS read must show in SATURATED: 1, 0, or -1 where either is allowed
+  // A codeword counts as settled when its last beat came 265 core_clk cycles plus 8 hclk cycles before the start
+  // of the read's address phase, taken as the hclk edge before the one that ends it.
+  function automatic int saturated_due(response_t response);
+    int surely;
+    int possibly;
+    realtime settled;
+    if (response.rdata[STATUS_RESET]) return 0;
+    if (response.rdata[STATUS_CLEARING]) return -1;
+    settled = response.address_time - HCLK_PERIOD - LOST_UPDATE_CYCLES * core_period() - SATURATED_HCLK_CYCLES * HCLK_PERIOD;
+    model.lost_updates(flag_start, complete_before(response.end_time), surely, possibly);
+    if (surely >= 0 && model.records[surely].last_time <= settled) return 1;
+    if (possibly < 0) return 0;
+    return -1;
+  endfunction
+
+  function automatic int judge_saturated(response_t response, string what);
+    int due;
+    if (response.error || response.dropped) begin
+      fail($sformatf("%s: STATUS read got %s", what, outcome_text(response)));
+      return -1;
+    end
+    due = saturated_due(response);
+    if (due >= 0 && response.rdata[STATUS_SATURATED] != due)
+      fail($sformatf("%s: STATUS.SATURATED reads %0d where %0d was due (STATUS %08h, address phase ended %0.1f ns)", what,
+                     response.rdata[STATUS_SATURATED], due, response.rdata, response.address_time));
+    return due;
+  endfunction
+
+  task automatic check_saturated(string what, output bit flag);
+    response_t response;
+    u_master.transfer(read_request(STATUS_ADDRESS), response);
+    void'(judge_saturated(response, what));
+    flag = response.rdata[STATUS_SATURATED];
+  endtask
+
+  // Queue a codeword for one bin from its burst lengths: none for an error-free codeword, a lone -1 for an
+  // uncorrectable one. The source must be idle, so that the codeword's index is the model's size.
+  function automatic int push_shaped(int bin, const ref int lengths[$]);
+    int positions[$];
+    int index;
+    index = model.size();
+    positions.delete();
+    if (u_source.busy()) fail("bench: shaped codeword queued behind other beats");
+    if (lengths.size() == 1 && lengths[0] < 0) begin
+      scattered_positions(544, 40, positions);
+      void'(push_with_errors(0, bin, positions, -1, 0));
+    end else begin
+      if (lengths.size() > 0) burst_positions(544, lengths, 4, -1, positions);
+      void'(push_with_errors(0, bin, positions, sum_of(lengths), 0));
+    end
+    return index;
+  endfunction
+
+  // Read STATUS back to back, every read held to the model, until three reads have started past the bound of
+  // codeword index. Those three must give the planned value. Returns the time from the codeword's last beat to
+  // the end of the address phase of the first read that showed 1, or -1.
+  task automatic watch_saturated(int index, int planned, string what, output realtime rise);
+    response_t response;
+    realtime bound;
+    int due;
+    int late_reads;
+    int reads;
+    rise = -1;
+    bound = -1;
+    late_reads = 0;
+    reads = 0;
+    while (late_reads < 3) begin
+      if (bound < 0 && model.size() > index)
+        bound = model.records[index].last_time + LOST_UPDATE_CYCLES * core_period() + SATURATED_HCLK_CYCLES * HCLK_PERIOD;
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      reads++;
+      due = judge_saturated(response, what);
+      if (rise < 0 && response.rdata[STATUS_SATURATED] && model.size() > index)
+        rise = response.address_time - model.records[index].last_time;
+      if (bound >= 0 && response.address_time - HCLK_PERIOD >= bound) begin
+        late_reads++;
+        if (due != planned) fail($sformatf("bench: %s: the model gives SATURATED %0d past the bound, the plan %0d", what, due, planned));
+      end
+      if (reads > 400) begin
+        fail($sformatf("bench: %s: codeword %0d did not finish", what, index));
+        break;
+      end
+    end
+  endtask
+
+  // Codeword-level plan of one round: a preload of 2^32 - 2 and one of 2^32 - 1 in one bin, codewords that
+  // update neither, one that fills the first and one that then loses an update
+  task automatic saturation_round(int bin, int near_counter, int full_counter, const ref int idle_lengths[$],
+                                  const ref int fill_lengths[$], const ref int lose_lengths[$], input string what);
+    bit [31:0] data;
+    response_t response;
+    realtime rise;
+    realtime bound;
+    int index;
+    int bin_list[$];
+
+    // Preload and read back
+    wait_stream_sent();
+    preload_counter(bin, near_counter, 32'hFFFF_FFFE);
+    preload_counter(bin, full_counter, 32'hFFFF_FFFF);
+    read_counter(bin, near_counter, data, response);
+    if (response.error || data != 32'hFFFF_FFFE) fail($sformatf("%s: bin %0d counter %0d reads %08h after its preload", what, bin, near_counter, data));
+    read_counter(bin, full_counter, data, response);
+    if (response.error || data != 32'hFFFF_FFFF) fail($sformatf("%s: bin %0d counter %0d reads %08h after its preload", what, bin, full_counter, data));
+
+    // Idle traffic in the same bin
+    void'(push_shaped(bin, idle_lengths));
+    wait_stream_sent();
+    index = push_shaped(bin, idle_lengths);
+    watch_saturated(index, 0, {what, ", after preloads, reads and idle traffic"}, rise);
+    note($sformatf("%s: bin %0d (bank %0d) counters %0d and %0d preloaded to 2^32 - 2 and 2^32 - 1, SATURATED stayed 0",
+                   what, bin, bin / 8, near_counter, full_counter));
+
+    // Fill a counter
+    index = push_shaped(bin, fill_lengths);
+    watch_saturated(index, 0, {what, ", after a counter reached 2^32 - 1"}, rise);
+    read_counter(bin, near_counter, data, response);
+    if (response.error || data != 32'hFFFF_FFFF) fail($sformatf("%s: bin %0d counter %0d reads %08h, not full", what, bin, near_counter, data));
+    note($sformatf("%s: counter %0d reached 2^32 - 1, SATURATED stayed 0", what, near_counter));
+
+    // Lose an update
+    index = push_shaped(bin, lose_lengths);
+    watch_saturated(index, 1, {what, ", after a lost update"}, rise);
+    bound = LOST_UPDATE_CYCLES * core_period() + (SATURATED_HCLK_CYCLES + 1) * HCLK_PERIOD;
+    if (rise < 0) fail($sformatf("%s: SATURATED never rose", what));
+    else note($sformatf("%s: SATURATED rose %0.1f ns after the last beat of the losing codeword (bound %0.1f ns)", what, rise, bound));
+    wait_stream_sent();
+    bin_list.delete();
+    bin_list.push_back(bin);
+    compare_bins(bin_list, flag_start, model.size(), what);
+  endtask
+
+  // Later traffic over bins first_bin to last_bin: every read must show 1
+  task automatic saturated_under_traffic(int count, int first_bin, int last_bin, string what);
+    bit flag;
+    int reads;
+    int zeros;
+    reads = 0;
+    zeros = 0;
+    start_stream(count, KIND_WORKLOAD, 0, first_bin, last_bin);
+    while (stream_remaining > 0 || u_source.busy()) begin
+      check_saturated(what, flag);
+      reads++;
+      if (!flag) zeros++;
+      wait_ns(2 * HCLK_PERIOD);
+    end
+    if (zeros > 0) fail($sformatf("%s: SATURATED read 0 in %0d of %0d reads", what, zeros, reads));
+    note($sformatf("%s: %0d codewords in bins %0d to %0d, SATURATED read 1 in %0d reads", what, count, first_bin, last_bin, reads));
+  endtask
+
+  // Clear under traffic. SATURATED is free while CLEARING reads 1 and is held to the model from the cut on.
+  task automatic clear_saturated(int first_bin, int last_bin, string what);
+    response_t response;
+    response_t after[$];
+    int during[2];
+    int count;
+    int cut;
+    int start;
+    int bin_list[$];
+    during = '{0, 0};
+    start = model.size();
+    start_stream(1000, KIND_WORKLOAD, 0, first_bin, last_bin);
+    while (model.size() < start + 3) @(negedge fe_clk);
+    ahb_write(CLEAR_ADDRESS, 1);
+    while (after.size() < 8) begin
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      if (response.error || response.dropped) fail($sformatf("%s: STATUS read got %s", what, outcome_text(response)));
+      else if (response.rdata[STATUS_CLEARING]) during[response.rdata[STATUS_SATURATED]]++;
+      else after.push_back(response);
+      if (during[0] + during[1] > 400) begin
+        fail($sformatf("%s: the clear did not end", what));
+        break;
+      end
+    end
+    stream_remaining = 0;
+    drain(count);
+    cut = model.size() - count;
+    flag_start = cut;
+    foreach (after[i]) if (judge_saturated(after[i], {what, ", after the clear"}) != 0)
+      fail($sformatf("bench: %s: the model lets SATURATED be 1 after the clear", what));
+    note($sformatf("%s: SATURATED read 1 in %0d and 0 in %0d reads while CLEARING read 1, then 0 in %0d reads", what,
+                   during[1], during[0], after.size()));
+    bin_range(bin_list, first_bin, last_bin);
+    compare_bins(bin_list, cut, model.size(), what);
+  endtask
+
+  // Flag cases: each round starts with the flag low
+  task automatic check_saturation_flag();
+    int idle_lengths[$];
+    int fill_lengths[$];
+    int lose_lengths[$];
+    int empty[$];
+    bit flag;
+    response_t response;
+    realtime fall_time;
+    int reads;
+
+    // Round 1: bin 12 in bank 1, a codeword counter loses the update
+    idle_lengths = '{2, 4};
+    fill_lengths = '{3};
+    lose_lengths = '{3};
+    saturation_round(12, 3, 17, idle_lengths, fill_lengths, lose_lengths, "round 1");
+
+    // Later traffic, with a lost update in bank 5 and ahb_hresetn alone
+    preload_counter(45, 0, 32'hFFFF_FFFF);
+    empty.delete();
+    void'(push_shaped(45, empty));
+    saturated_under_traffic(12, 8, 47, "round 1, later traffic");
+    while (!u_master.idle()) @(negedge hclk);
+    pulse_bus_reset(2 * HCLK_PERIOD);
+    check_saturated("round 1, after ahb_hresetn", flag);
+    if (!flag) fail("SATURATED fell with ahb_hresetn");
+    clear_saturated(8, 15, "round 1, clear");
+
+    // Round 2: bin 45 in bank 5, a burst counter loses the update after the clear
+    idle_lengths = '{3};
+    fill_lengths = '{2};
+    lose_lengths = '{1};
+    saturation_round(45, 18, 17, idle_lengths, fill_lengths, lose_lengths, "round 2");
+    saturated_under_traffic(6, 40, 47, "round 2, later traffic");
+
+    // rst_n with the flag high: 0 in reset and after the clear that follows
+    wait_stream_sent();
+    wait_ns(40 * core_period());
+    core_reset_begin();
+    fall_time = $realtime;
+    u_master.transfer(read_request(STATUS_ADDRESS), response);
+    void'(judge_saturated(response, "round 2, during rst_n"));
+    if (!response.rdata[STATUS_RESET]) fail($sformatf("STATUS reads %08h during rst_n, RESET clear", response.rdata));
+    wait_ns(fall_time + CORE_RESET_LENGTH - $realtime);
+    wait_clear_of_edges();
+    core_reset_end();
+    reads = 0;
+    do begin
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      void'(judge_saturated(response, "round 2, after rst_n"));
+      reads++;
+    end while ((response.rdata[STATUS_RESET] || response.rdata[STATUS_CLEARING]) && reads < 400);
+    repeat (3) check_saturated("round 2, after the clear that follows rst_n", flag);
+    note($sformatf("round 2: SATURATED read 0 during rst_n and after the clear that follows it (%0d reads)", reads));
+
+    // Round 3: bin 60 in bank 7, uncorrectable fills counter 16, an error-free codeword loses counter 0
+    idle_lengths = '{1, 2};
+    fill_lengths = '{-1};
+    lose_lengths.delete();
+    saturation_round(60, 16, 0, idle_lengths, fill_lengths, lose_lengths, "round 3");
+    saturated_under_traffic(4, 56, 63, "round 3, later traffic");
+  endtask
+
+  // Saturation flag across a core clock change
+
+  // A codeword can be counted partly on each source, so the port bound of a read that may follow a MODE write
+  // takes 265 cycles of the slower one. Where the change-over comes before the write of the lost update, its
+  // pause is taken from the three hclk cycles that the bound holds beyond the fifth edge.
+  function automatic realtime slower_period();
+    return 2 * fe_half > REF_PERIOD ? 2 * fe_half : REF_PERIOD;
+  endfunction
+
+  function automatic int switched_due(response_t response);
+    int surely;
+    int possibly;
+    realtime settled;
+    if (response.rdata[STATUS_RESET]) return 0;
+    if (response.rdata[STATUS_CLEARING]) return -1;
+    settled = response.address_time - HCLK_PERIOD - LOST_UPDATE_CYCLES * slower_period() - SATURATED_HCLK_CYCLES * HCLK_PERIOD;
+    model.lost_updates(flag_start, complete_before(response.end_time), surely, possibly);
+    if (surely >= 0 && model.records[surely].last_time <= settled) return 1;
+    if (possibly < 0) return 0;
+    return -1;
+  endfunction
+
+  function automatic int judge_switched(response_t response, string what);
+    int due;
+    if (response.error || response.dropped) begin
+      fail($sformatf("%s: STATUS read got %s", what, outcome_text(response)));
+      return -1;
+    end
+    due = switched_due(response);
+    if (due >= 0 && response.rdata[STATUS_SATURATED] != due)
+      fail($sformatf("%s: STATUS.SATURATED reads %0d where %0d was due (STATUS %08h, address phase ended %0.1f ns)", what,
+                     response.rdata[STATUS_SATURATED], due, response.rdata, response.address_time));
+    return due;
+  endfunction
+
+  // Clear with the source idle and check that the flag reads 0 after it
+  task automatic quiet_clear(string what);
+    response_t response;
+    wait_stream_sent();
+    ahb_write(CLEAR_ADDRESS, 1);
+    wait_clear_done(what);
+    flag_start = model.size();
+    u_master.transfer(read_request(STATUS_ADDRESS), response);
+    if (judge_switched(response, what) != 0) fail($sformatf("bench: %s: the model lets SATURATED be 1 after the clear", what));
+    if (response.rdata[STATUS_SATURATED]) fail($sformatf("%s: SATURATED reads 1 after the clear", what));
+  endtask
+
+  // One lost update with the flag low: counter 0 of bin preloaded to 2^32 - 1, then an error-free codeword in it.
+  // If switching is set, MODE is written to the other source once offset ns have passed since the last beat.
+  // STATUS is read back to back from then on, until three reads have started past the port bound, and every read
+  // is held to the model. Returns the rise and the end of the MODE write's data phase, both from the last beat.
+  task automatic lost_update_at_switch(int bin, bit switching, realtime offset, string what, output realtime rise,
+                                       output realtime write_end);
+    int numbers[$];
+    response_t response;
+    realtime last_time;
+    realtime bound;
+    int empty[$];
+    int index;
+    int due;
+    int late_reads;
+    int reads;
+
+    // Lose an update
+    preload_counter(bin, 0, 32'hFFFF_FFFF);
+    empty.delete();
+    index = push_shaped(bin, empty);
+    while (model.size() <= index) @(negedge fe_clk);
+    last_time = model.records[index].last_time;
+
+    // Change the source
+    write_end = -1;
+    if (switching) begin
+      wait_ns(last_time + offset - $realtime);
+      u_master.transfer(write_request(MODE_ADDRESS, 1 - mode_now), response);
+      if (response.error || response.dropped) fail($sformatf("%s: MODE write got %s", what, outcome_text(response)));
+      mode_now = 1 - mode_now;
+      write_end = response.end_time - last_time;
+    end
+
+    // Read past the bound
+    // Two reads wait in the master at all times, so that one address phase follows another with no gap.
+    bound = last_time + LOST_UPDATE_CYCLES * slower_period() + SATURATED_HCLK_CYCLES * HCLK_PERIOD;
+    numbers.delete();
+    repeat (2) numbers.push_back(u_master.submit(read_request(STATUS_ADDRESS)));
+    rise = -1;
+    late_reads = 0;
+    reads = 0;
+    while (numbers.size() > 0) begin
+      u_master.wait_for(numbers.pop_front(), response);
+      if (late_reads < 3 && reads < 400) numbers.push_back(u_master.submit(read_request(STATUS_ADDRESS)));
+      reads++;
+      due = judge_switched(response, what);
+      if (rise < 0 && response.rdata[STATUS_SATURATED]) rise = response.address_time - last_time;
+      if (response.address_time - HCLK_PERIOD >= bound) begin
+        late_reads++;
+        if (due != 1) fail($sformatf("bench: %s: the model gives SATURATED %0d past the bound", what, due));
+      end
+    end
+    if (rise < 0) fail($sformatf("%s: SATURATED still 0 past the port bound", what));
+
+    // Stay high once the new source runs
+    if (switching) wait_status(STATUS_SOURCE, 1'(mode_now), 100, {what, ", core clock source"});
+    repeat (3) begin
+      wait_ns(100);
+      u_master.transfer(read_request(STATUS_ADDRESS), response);
+      void'(judge_switched(response, {what, ", after the change-over"}));
+      if (!response.rdata[STATUS_SATURATED]) fail($sformatf("%s: SATURATED fell after the change-over (STATUS %08h)", what, response.rdata));
+    end
+
+    // Fall with a clear
+    quiet_clear({what, ", clear"});
+  endtask
+
+  // Flag in mode B: rise within the port bound, later traffic and a clear under traffic
+  task automatic check_saturation_mode_b();
+    int idle_lengths[$];
+    int fill_lengths[$];
+    int lose_lengths[$];
+    quiet_clear("mode B, clear before");
+    write_mode(1);
+    set_fe_period(7.35);
+    idle_lengths = '{1, 3};
+    fill_lengths = '{4};
+    lose_lengths = '{5};
+    saturation_round(29, 20, 5, idle_lengths, fill_lengths, lose_lengths, "mode B round");
+    saturated_under_traffic(6, 24, 31, "mode B round, later traffic");
+    clear_saturated(24, 31, "mode B round, clear");
+    set_fe_period(MODE_A_PERIOD);
+  endtask
+
+  // MODE written in both directions while a lost update crosses into hclk
+  task automatic check_saturation_switch();
+    realtime calibration[2];
+    realtime rise;
+    realtime write_end;
+    realtime offset;
+    realtime low_write[2];
+    realtime high_write[2];
+    realtime low_rise[2];
+    realtime high_rise[2];
+    int attempts[2];
+    int bin;
+    int from;
+    quiet_clear("flag cases, clear before");
+
+    // Rise with no MODE write, in each mode
+    for (int mode = 1; mode >= 0; mode--) begin
+      if (mode_now != mode) write_mode(mode);
+      lost_update_at_switch(50 + mode, 0, 0, $sformatf("mode %s, no MODE write", mode ? "B" : "A"), calibration[mode], write_end);
+      if (calibration[mode] < 0) calibration[mode] = LOST_UPDATE_CYCLES * core_period();
+      note($sformatf("mode %s: SATURATED rose %0.1f ns after the last beat with no MODE write", mode ? "B" : "A", calibration[mode]));
+    end
+
+    // Sweep the MODE write across the rise, from A to B and back at each step
+    // The range runs from 240 ns before the rise seen with no MODE write to 20 ns after it, so it holds the write
+    // edge of the lost update, which comes at most five hclk edges before the rise. The MODE write ends on an hclk
+    // edge, and the last beat falls at a new hclk phase in each attempt, so the 5 ns steps still spread its end
+    // over the whole range.
+    low_write = '{1e9, 1e9};
+    high_write = '{-1e9, -1e9};
+    low_rise = '{1e9, 1e9};
+    high_rise = '{-1e9, -1e9};
+    attempts = '{0, 0};
+    for (int step = 0; step < 53; step++) begin
+      for (int direction = 0; direction < 2; direction++) begin
+        from = mode_now;
+        bin = (7 * step + 3 * direction) % 64;
+        offset = calibration[from] - 240 + 5 * step;
+        lost_update_at_switch(bin, 1, offset, $sformatf("MODE from %s at %0.1f ns", from ? "B" : "A", offset), rise, write_end);
+        attempts[from]++;
+        if (write_end < low_write[from]) low_write[from] = write_end;
+        if (write_end > high_write[from]) high_write[from] = write_end;
+        if (write_end < rise) begin
+          if (rise < low_rise[from]) low_rise[from] = rise;
+          if (rise > high_rise[from]) high_rise[from] = rise;
+        end
+      end
+      if (step % 13 == 12) note($sformatf("%0d MODE writes against a lost update", 2 * (step + 1)));
+    end
+    for (int mode = 0; mode < 2; mode++)
+      note($sformatf("from mode %s: %0d MODE writes ending %0.1f to %0.1f ns after the last beat, SATURATED rose %0.1f to %0.1f ns after it where the write came first (%0.1f ns with none, bound %0.1f ns)",
+                     mode ? "B" : "A", attempts[mode], low_write[mode], high_write[mode], low_rise[mode], high_rise[mode],
+                     calibration[mode], LOST_UPDATE_CYCLES * slower_period() + (SATURATED_HCLK_CYCLES + 1) * HCLK_PERIOD));
+  endtask
+
   // Counters preloaded near 2^32 - 1 saturate
   task automatic run_saturate();
     int positions[$];
@@ -1004,6 +1453,7 @@
     int preload_counter_index[$];
     bit [31:0] preload_value[$];
     bit [31:0] data;
+    bit flag;
     response_t response;
     int count;
     int bin_list[$];
@@ -1024,6 +1474,7 @@
     read_counter(63, 2, data, response);
     if (response.error || data != 32'h1234_5678) fail($sformatf("bin 63 counter 2 reads %08h after a second preload", data));
     note("13 counters preloaded near 2^32 - 1");
+    check_saturated("after preloads and reads of 2^32 - 1", flag);
 
     // Codewords that push the preloaded counters past the top
     positions.delete();
@@ -1060,7 +1511,19 @@
     if (count != model.size()) fail($sformatf("%0d codewords complete at the pins, CODEWORDS shows %0d", model.size(), count));
     bin_list = '{10, 27, 63};
     compare_bins(bin_list, 0, model.size(), "saturated bins");
+    check_saturated("after lost updates in bins 10, 27 and 63", flag);
+    if (!flag) fail("SATURATED is 0 after lost updates");
     check_increments();
+    check_saturated("after the increment passes", flag);
+
+    // Clear, then the flag cases
+    ahb_write(CLEAR_ADDRESS, 1);
+    wait_clear_done("clear before the flag cases");
+    flag_start = model.size();
+    check_saturated("after a clear", flag);
+    note("SATURATED high after the lost updates, low after a clear");
+    check_saturation_flag();
+    check_saturation_mode_b();
   endtask
 
   // Value whose only zero is bit z, or all ones for z = 32
@@ -1734,6 +2197,47 @@
     compare_bins(bin_list, 0, model.size(), "code change bins");
   endtask
 
+  // Read a register back with HWDATA at the other value
+  // The slave applies a register write in its data phase, so a read whose address phase follows that phase must
+  // return the register and not HWDATA, which the master may drive freely outside a write's data phase.
+  task automatic read_back_apart(bit [13:0] address, bit value, string name);
+    bit [31:0] other;
+    bit [31:0] data;
+    bit write_ready;
+    bit write_resp;
+    bit read_ready;
+    bit read_resp;
+
+    other = value ? 32'h0000_0000 : 32'hFFFF_FFFF;
+
+    // Write the register
+    u_master.raw_begin();
+    @(negedge hclk);
+    u_master.raw_drive(write_request(address, 32'(value)));
+    @(negedge hclk);
+    write_ready = ahb_hreadyout;
+    write_resp = ahb_hresp;
+    u_master.raw_idle();
+    u_master.raw_data(32'(value));
+
+    // Read it in the next address phase, with every HWDATA bit inverted
+    @(negedge hclk);
+    u_master.raw_drive(read_request(address));
+    u_master.raw_data(other);
+    @(negedge hclk);
+    data = ahb_hrdata;
+    read_ready = ahb_hreadyout;
+    read_resp = ahb_hresp;
+    u_master.raw_idle();
+    u_master.raw_data(other);
+    u_master.raw_end();
+
+    if (!write_ready || write_resp) fail($sformatf("%s write of %0d was not a zero-wait OKAY", name, value));
+    if (!read_ready || read_resp) fail($sformatf("%s read after its write was not a zero-wait OKAY", name));
+    else if (data !== 32'(value))
+      fail($sformatf("%s reads %08h after a write of %0d, with HWDATA at %08h in the read", name, data, value, other));
+  endtask
+
   // AHB-Lite protocol cases
   task automatic run_ahb();
     request_t request;
@@ -1861,6 +2365,12 @@
     ahb_write(CLEAR_ADDRESS, 0);
     check_register(STATUS_ADDRESS, 0, "STATUS after writing 0 to CLEAR");
 
+    // Register reads after a write's data phase ignore HWDATA
+    read_back_apart(CODE_ADDRESS, 1, "CODE");
+    read_back_apart(CODE_ADDRESS, 0, "CODE");
+    read_back_apart(MODE_ADDRESS, 0, "MODE");
+    read_back_apart(CLEAR_ADDRESS, 0, "CLEAR");
+
     // Light traffic, then every touched bin
     start_stream(12, KIND_LIGHT, 5, 0, 3);
     drain(count);
diff -ruN a/tb/unit/bins_unit_tb.sv b/tb/unit/bins_unit_tb.sv
--- a/tb/unit/bins_unit_tb.sv
+++ b/tb/unit/bins_unit_tb.sv
@@ -76,6 +76,8 @@
   logic        mode_select;
   logic        code_select;
   logic        core_source = 1'b0;
+  logic        saturated;
+  logic        test_mode = 1'b0;
 
   logic        ahb_hsel = 1'b0;
   logic [13:0] ahb_haddr = 14'd0;
@@ -107,13 +109,15 @@
     .op_rdata         (op_rdata),
     .clear_req_toggle (clear_req_toggle),
     .clear_ack_toggle (clear_ack_toggle),
-    .cw_count_gray    (cw_count_gray)
+    .cw_count_gray    (cw_count_gray),
+    .saturated        (saturated)
   );
 
   cuesta_ahb_slave u_ahb (
     .clk              (hclk),
     .bus_rst_n        (hclk_bus_rst_n),
     .core_rst_n       (hclk_core_rst_n),
+    .test_mode        (test_mode),
     .ahb_hsel         (ahb_hsel),
     .ahb_haddr        (ahb_haddr),
     .ahb_htrans       (ahb_htrans),
@@ -136,7 +140,8 @@
     .op_rdata         (op_rdata),
     .clear_req_toggle (clear_req_toggle),
     .clear_ack_toggle (clear_ack_toggle),
-    .cw_count_gray    (cw_count_gray)
+    .cw_count_gray    (cw_count_gray),
+    .saturated        (saturated)
   );
 
   // Check counting
@@ -164,6 +169,20 @@
     return (value == 32'hffff_ffff) ? value : value + 32'd1;
   endfunction
 
+  // Saturation flag model: set by an update taken on a full counter, reset when a zeroing starts
+  longint      core_cycle = 0;
+  realtime     core_rise_time = 0;
+  bit          lost_model = 1'b0;
+  longint      lost_cycle = 0;
+  longint      zeroing_cycle = 0;
+  longint      lost_handshakes[$];
+  int unsigned lost_updates_model [8] = '{default: 0};
+
+  always @(posedge core_clk) begin
+    core_cycle++;
+    core_rise_time = $realtime;
+  end
+
   // Decoder stand-in
   typedef struct packed {
     logic [5:0] bin;
@@ -230,8 +249,11 @@
       upd_last = 1'b0;
       idle = 1'b1;
       zeroing_seen = 1'b0;
+      lost_model = 1'b0;
     end else begin
       if (u_engine.zeroing && !zeroing_seen) begin
+        lost_model = 1'b0;
+        zeroing_cycle = core_cycle;
         for (int b = 0; b < 64; b++) begin
           for (int c = 0; c < 32; c++) begin
             model[b][c] = 32'd0;
@@ -278,6 +300,14 @@
           upd_counter = open_codeword[0].counter;
           upd_last = open_codeword[0].last;
           if (upd_ready) begin
+            if (model[upd_bin][upd_counter] == 32'hffff_ffff) begin
+              if (!lost_model) begin
+                lost_cycle = core_cycle;
+              end
+              lost_model = 1'b1;
+              lost_updates_model[upd_bin[5:3]]++;
+              lost_handshakes.push_back(core_cycle);
+            end
             model[upd_bin][upd_counter] = saturating_increment(model[upd_bin][upd_counter]);
             if (upd_last) begin
               cw_issued++;
@@ -321,6 +351,135 @@
     end
   end
 
+  // Watch the lost-update term of every bank and the engine's flag
+  // The term flop sits one edge after the SRAM write, which times the write for the STATUS bound below. The
+  // engine's flag must follow the model within FLAG_CYCLES of the update's handshake, a bench margin over the
+  // sticky flop at k + 5.
+  localparam int FLAG_CYCLES = 8;
+  localparam realtime CORE_PERIOD = 7.272;
+
+  int unsigned lost_terms_seen [8] = '{default: 0};
+  longint      lost_term_cycle [8] = '{default: -1};
+  bit          lost_write_valid = 1'b0;
+  realtime     lost_write_time = 0;
+  bit          flag_armed = 1'b0;
+  bit          zeroing_before = 1'b0;
+  int unsigned flag_faults = 0;
+  int unsigned flag_rises = 0;
+  longint      flag_latency_low = 1000;
+  longint      flag_latency_high = 0;
+  logic        saturated_before = 1'b0;
+
+  function automatic void flag_fault(input string text);
+    flag_faults++;
+    if (flag_faults <= 8) begin
+      $display("FAIL %t: %s", $realtime, text);
+    end
+  endfunction
+
+  for (genvar g = 0; g < 8; g++) begin : g_lost
+    always @(negedge core_clk) begin
+      if (core_rst_n && u_engine.g_bank[g].u_bank.update_lost === 1'b1) begin
+        lost_terms_seen[g]++;
+        lost_term_cycle[g] = core_cycle;
+        if (lost_model && !lost_write_valid) begin
+          lost_write_valid = 1'b1;
+          lost_write_time = core_rise_time - CORE_PERIOD;
+        end
+      end
+    end
+  end
+
+  always @(negedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      flag_armed = 1'b0;
+      zeroing_before = 1'b0;
+      lost_write_valid = 1'b0;
+      saturated_before = 1'b0;
+    end else begin
+      if (u_engine.zeroing && !zeroing_before) begin
+        lost_write_valid = 1'b0;
+      end
+      if (!u_engine.zeroing && zeroing_before) begin
+        flag_armed = 1'b1;
+      end
+      zeroing_before = u_engine.zeroing;
+      if (flag_armed && !u_engine.zeroing) begin
+        if (saturated !== 1'b0 && !lost_model) begin
+          flag_fault("engine flag set with no update lost since the last zeroing");
+        end
+        if (saturated !== 1'b1 && lost_model && core_cycle - lost_cycle > FLAG_CYCLES) begin
+          flag_fault($sformatf("engine flag still low %0d cycles after a lost update", core_cycle - lost_cycle));
+        end
+        if (saturated === 1'b1 && saturated_before !== 1'b1 && lost_model) begin
+          flag_rises++;
+          if (core_cycle - lost_cycle < flag_latency_low) flag_latency_low = core_cycle - lost_cycle;
+          if (core_cycle - lost_cycle > flag_latency_high) flag_latency_high = core_cycle - lost_cycle;
+        end
+      end
+      saturated_before = saturated;
+    end
+  end
+
+  // Hold every STATUS read to the flag model
+  // A read must show 1 when its address phase ends at the fifth hclk edge after the write of the first lost
+  // update, unless core_clk was paused since, and 0 when no update has been lost since the last zeroing.
+  realtime     hclk_edges[$];
+  realtime     last_pause_time = -1;
+  bit          status_data = 1'b0;
+  bit          status_due_one = 1'b0;
+  int unsigned status_faults = 0;
+  int unsigned status_due_ones = 0;
+  int unsigned status_due_zeros = 0;
+
+  function automatic int edges_after(input realtime moment);
+    int count;
+    count = 0;
+    foreach (hclk_edges[i]) begin
+      if (hclk_edges[i] > moment) count++;
+    end
+    return count;
+  endfunction
+
+  always @(posedge hclk) begin
+    hclk_edges.push_back($realtime);
+    if (hclk_edges.size() > 8) void'(hclk_edges.pop_front());
+    if (core_pause) last_pause_time = $realtime;
+    if (!hclk_bus_rst_n) begin
+      status_data = 1'b0;
+    end else begin
+      if (status_data && ahb_hreadyout) begin
+        status_data = 1'b0;
+        if (!ahb_hresp && ahb_hrdata[0]) begin
+          status_due_zeros++;
+          if (ahb_hrdata[3] !== 1'b0) begin
+            status_faults++;
+            $display("FAIL %t: STATUS 0x%08h during rst_n shows SATURATED", $realtime, ahb_hrdata);
+          end
+        end else if (!ahb_hresp && !ahb_hrdata[1]) begin
+          if (status_due_one) begin
+            status_due_ones++;
+            if (ahb_hrdata[3] !== 1'b1) begin
+              status_faults++;
+              $display("FAIL %t: STATUS 0x%08h lacks SATURATED 5 hclk edges after a lost update", $realtime, ahb_hrdata);
+            end
+          end else if (!lost_model) begin
+            status_due_zeros++;
+            if (ahb_hrdata[3] !== 1'b0) begin
+              status_faults++;
+              $display("FAIL %t: STATUS 0x%08h shows SATURATED with no update lost since the clear", $realtime, ahb_hrdata);
+            end
+          end
+        end
+      end
+      if (ahb_hreadyout && ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == ADDR_STATUS && ahb_hsize == SIZE_WORD) begin
+        status_data = 1'b1;
+        status_due_one = lost_write_valid && lost_model && edges_after(lost_write_time) >= 5 && last_pause_time < lost_write_time
+                         && !test_mode;
+      end
+    end
+  end
+
   // Check the shape of every ERROR response
   bit          previous_error_first = 1'b0;
   int unsigned error_shape_faults = 0;
@@ -603,6 +762,59 @@
     end
   endtask
 
+  // Saturation flag checks
+
+  // Read STATUS once the banks are quiet and the flag has had time to cross, and compare with the plan
+  task automatic expect_flag(input bit expected, input string label);
+    response_t response;
+    wait_quiet();
+    repeat (8) @(negedge hclk);
+    ahb_access(1'b0, ADDR_STATUS, 32'd0, response);
+    check(!response.error && response.rdata[3] == expected && saturated === expected && lost_model == expected,
+          $sformatf("%s: STATUS 0x%08h, engine flag %0b, model %0b, expected %0b", label, response.rdata, saturated,
+                    lost_model, expected));
+  endtask
+
+  task automatic clear_flag(input string label);
+    write_register(ADDR_CLEAR, 32'd1, label);
+    wait_clear_done(label);
+    expect_flag(1'b0, label);
+  endtask
+
+  // Lost-update terms of each bank since a snapshot, against the plan and the model
+  int unsigned terms_before [8];
+  int unsigned model_before [8];
+
+  task automatic snapshot_terms();
+    terms_before = lost_terms_seen;
+    model_before = lost_updates_model;
+  endtask
+
+  task automatic expect_terms(input int unsigned planned [8], input string label);
+    for (int g = 0; g < 8; g++) begin
+      check(lost_terms_seen[g] - terms_before[g] == planned[g] && lost_updates_model[g] - model_before[g] == planned[g],
+            $sformatf("%s: bank %0d showed %0d lost-update terms, model %0d, plan %0d", label, g,
+                      lost_terms_seen[g] - terms_before[g], lost_updates_model[g] - model_before[g], planned[g]));
+    end
+  endtask
+
+  // Preload one counter, send one codeword into its bin, and check the flag and the terms
+  task automatic flag_case(input int bin, input int counter, input logic [31:0] value, input int counters [$],
+                           input int lost, input string label);
+    int unsigned planned [8];
+    planned = '{default: 0};
+    planned[bin / 8] = lost;
+    clear_flag({label, ", clear before"});
+    snapshot_terms();
+    preload(bin, counter, value, label);
+    push_codeword(bin, counters);
+    expect_flag(lost > 0, label);
+    expect_terms(planned, label);
+    check_bin_read(bin, counter, label);
+    check(grant_value == 32'hffff_ffff, $sformatf("%s: counter %0d full", label, counter));
+  endtask
+
+  // Watchdog
   // Watchdog
   initial begin
     #(20ms);
@@ -827,6 +1039,130 @@
       check_bin_read(40, c, "saturation final");
     end
 
+    // Saturation flag
+    $display("== saturation flag");
+    expect_flag(1'b1, "flag after the saturation run");
+    test_mode = 1'b1;
+    expect_register(ADDR_STATUS, 32'd0, "STATUS in test mode");
+    test_mode = 1'b0;
+    expect_flag(1'b1, "flag after test mode");
+    ahb_hresetn = 1'b0;
+    repeat (2) @(negedge hclk);
+    ahb_hresetn = 1'b1;
+    expect_flag(1'b1, "flag after ahb_hresetn alone");
+
+    // Two updates of one counter at distances 1 to 3 take the forwarded value, at 4 the SRAM read. From
+    // 2^32 - 2 the second finds the counter full; from 2^32 - 3 neither does, although the value before the
+    // second update has bit 0 clear in one case and set in the other.
+    for (int distance = 1; distance <= 4; distance++) begin
+      int counters [$];
+      counters.delete();
+      counters.push_back(9);
+      for (int i = 1; i < distance; i++) counters.push_back(9 + i);
+      counters.push_back(9);
+      flag_case(16 + distance, 9, 32'hffff_fffd, counters, 0, $sformatf("distance %0d from 2^32 - 3", distance));
+      flag_case(16 + distance, 9, 32'hffff_fffe, counters, 1, $sformatf("distance %0d from 2^32 - 2", distance));
+    end
+    $display("  flag cases at distances 1 to 4 done");
+
+    // Back-to-back updates of a counter that is already full, on every forwarding path
+    begin
+      int unsigned planned [8];
+      clear_flag("full counter, clear before");
+      snapshot_terms();
+      preload(26, 4, 32'hffff_ffff, "full counter");
+      push_codeword(26, '{4, 4, 4, 4, 4, 4});
+      push_codeword(26, '{4, 5, 4, 5, 4});
+      push_codeword(26, '{4, 5, 6, 4, 5, 6, 4});
+      planned = '{default: 0};
+      planned[3] = 12;
+      expect_flag(1'b1, "full counter");
+      expect_terms(planned, "full counter");
+      check_bin_read(26, 4, "full counter");
+      check(grant_value == 32'hffff_ffff, "full counter stays at 2^32 - 1");
+    end
+
+    // Each bank alone
+    for (int bank = 0; bank < 8; bank++) begin
+      flag_case(8 * bank + (7 - bank), 3 * bank + 1, 32'hffff_ffff, '{3 * bank + 1}, 1, $sformatf("bank %0d alone", bank));
+    end
+    $display("  each bank alone raised the flag");
+
+    // Two banks as close as the engine allows
+    // The engine takes one update a cycle for all banks, so two banks can find full counters only in consecutive
+    // cycles. The last update of one codeword and the first of the next one are both lost.
+    for (int round = 0; round < 2; round++) begin
+      int unsigned planned [8];
+      int first_bank;
+      int second_bank;
+      first_bank = round ? 6 : 2;
+      second_bank = round ? 1 : 6;
+      clear_flag("two banks, clear before");
+      snapshot_terms();
+      lost_handshakes.delete();
+      preload(8 * first_bank + 1, 7, 32'hffff_ffff, "two banks");
+      preload(8 * second_bank + 5, 25, 32'hffff_ffff, "two banks");
+      push_codeword(8 * first_bank + 1, '{3, 7});
+      push_codeword(8 * second_bank + 5, '{25, 4});
+      planned = '{default: 0};
+      planned[first_bank] = 1;
+      planned[second_bank] = 1;
+      expect_flag(1'b1, "two banks");
+      expect_terms(planned, "two banks");
+      check(lost_handshakes.size() == 2 && lost_handshakes[1] == lost_handshakes[0] + 1,
+            "two banks: the lost updates were taken in consecutive cycles");
+      check(lost_term_cycle[second_bank] == lost_term_cycle[first_bank] + 1,
+            $sformatf("two banks: terms of banks %0d and %0d in consecutive cycles (%0d, %0d)", first_bank, second_bank,
+                      lost_term_cycle[first_bank], lost_term_cycle[second_bank]));
+    end
+
+    // Clear right behind a lost update
+    // The codeword is sent 0 to 23 core_clk cycles after the CLEAR write is queued, so that its lost update
+    // lands before the zeroing, close to its start, or after it on a zeroed counter. The flag must be 0 after
+    // every clear.
+    begin
+      int before_zeroing;
+      longint closest;
+      before_zeroing = 0;
+      closest = 1000;
+      for (int offset = 0; offset < 24; offset++) begin
+        int id_clear;
+        int zeroings_before;
+        zeroings_before = zeroings;
+        preload(33, 9, 32'hffff_ffff, "clear behind a lost update");
+        lost_handshakes.delete();
+        id_clear = ahb_post(1'b1, ADDR_CLEAR, 32'd1);
+        repeat (offset) @(negedge core_clk_source);
+        push_codeword(33, '{9});
+        ahb_wait(id_clear, response);
+        check(!response.error, "clear behind a lost update: CLEAR write OKAY");
+        wait_clear_done("clear behind a lost update");
+        expect_flag(1'b0, $sformatf("clear %0d cycles behind a lost update", offset));
+        check(zeroings == zeroings_before + 1, "clear behind a lost update: one zeroing");
+        if (lost_handshakes.size() > 0 && lost_handshakes[0] < zeroing_cycle) begin
+          before_zeroing++;
+          if (zeroing_cycle - lost_handshakes[0] < closest) closest = zeroing_cycle - lost_handshakes[0];
+        end
+      end
+      check(before_zeroing > 0, $sformatf("clear behind a lost update: %0d of 24 updates lost before the zeroing, closest %0d cycles ahead",
+                                          before_zeroing, closest));
+      $display("  clear behind a lost update: %0d of 24 lost before the zeroing, the closest %0d cycles ahead of it",
+               before_zeroing, closest);
+    end
+
+    // rst_n with the flag high
+    preload(50, 2, 32'hffff_ffff, "flag before rst_n");
+    push_codeword(50, '{2});
+    expect_flag(1'b1, "flag before rst_n");
+    rst_n = 1'b0;
+    repeat (2) @(negedge hclk);
+    expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS with the flag set and rst_n low");
+    #(100ns);
+    rst_n = 1'b1;
+    wait_core_ready("rst_n with the flag high");
+    wait_clear_done("rst_n with the flag high");
+    expect_flag(1'b0, "flag after rst_n");
+
     // Clear with updates in flight
     $display("== clear under traffic");
     random_bins = 64;
@@ -1030,6 +1366,14 @@
           $sformatf("forwarding used at distances 1, 2, 3: %0d, %0d, %0d", forward_count[0], forward_count[1],
                     forward_count[2]));
     check(suppressed_reads > 0, $sformatf("port A reads dropped at the write edge: %0d", suppressed_reads));
+    check(flag_faults == 0 && status_faults == 0,
+          $sformatf("flag follows the model (%0d engine faults, %0d STATUS faults)", flag_faults, status_faults));
+    check(status_due_ones > 0 && status_due_zeros > 0,
+          $sformatf("STATUS reads held to the flag: %0d due 1, %0d due 0", status_due_ones, status_due_zeros));
+    check(lost_terms_seen == lost_updates_model, "every lost update shows one lost-update term in its bank");
+    $display("  flag rises: %0d, %0d to %0d cycles after the handshake; STATUS reads due 1: %0d, due 0: %0d",
+             flag_rises, flag_latency_low, flag_latency_high, status_due_ones, status_due_zeros);
+    $display("  lost updates per bank: %p", lost_updates_model);
     $display("  forwarding at distance 1, 2, 3: %0d, %0d, %0d; reads dropped: %0d; bus grants: %0d; zeroings: %0d",
              forward_count[0], forward_count[1], forward_count[2], suppressed_reads, grants, zeroings);
     $display("%0d passed, %0d failed", passed, failed);

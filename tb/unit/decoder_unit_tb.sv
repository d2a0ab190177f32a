// Decoder unit testbench

`timescale 1ns / 1ps

module decoder_unit_tb;

  parameter int MULTIPLIERS = 48;

  localparam int NO_CODEWORD = 16'hffff;
  localparam int MAX_CODEWORDS = 4096;

  // Error patterns
  localparam int CLEAN = 0;
  localparam int RANDOM = 1;
  localparam int BURST = 2;
  localparam int LONGEST_BURST = 3;
  localparam int CROSSING = 4;
  localparam int SCATTERED = 5;
  localparam int BEYOND = 6;
  localparam int BEYOND_BURST = 7;
  localparam int QUOTIENT = 8;
  localparam int EDGES = 9;
  localparam int MISCORRECT = 10;
  localparam int LONG_LOCATOR = 11;
  localparam int NULL_SYNDROMES = 12;

  typedef struct packed {
    logic [39:0] data;
    logic [7:0]  phase;
    logic        first;
    logic        code;
    logic [15:0] id;
  } beat_t;

  typedef struct packed {
    logic [15:0] id;
    logic [5:0]  bin;
    logic [4:0]  counter;
    logic        last;
    logic        head;
  } update_t;

  // Encoder, error patterns and reference decoder
  class codeword_model;
    int gf_exp [2046];
    int gf_log [1024];
    int generator [2][31];
    int word [544];
    int error_at [544];
    int counters [16];
    int count;
    int injected;
    int found_length;
    int found_roots;
    int flagged;
    int miscorrected;
    int faults;

    function new();
      int value;
      value = 1;
      for (int i = 0; i < 1023; i++) begin
        gf_exp[i] = value;
        gf_log[value] = i;
        value = value << 1;
        if ((value & 1024) != 0) begin
          value = value ^ 'h409;
        end
      end
      for (int i = 1023; i < 2046; i++) begin
        gf_exp[i] = gf_exp[i - 1023];
      end

      // Build both generators with roots alpha^0 .. alpha^(2t-1)
      for (int code = 0; code < 2; code++) begin
        for (int i = 0; i <= 30; i++) begin
          generator[code][i] = 0;
        end
        generator[code][0] = 1;
        for (int j = 0; j < 2 * strength(code); j++) begin
          for (int i = j + 1; i > 0; i--) begin
            generator[code][i] = generator[code][i - 1] ^ mult(generator[code][i], power(j));
          end
          generator[code][0] = mult(generator[code][0], power(j));
        end
      end
      flagged = 0;
      miscorrected = 0;
      faults = 0;
    endfunction

    function int mult(int a, int b);
      if (a == 0 || b == 0) begin
        return 0;
      end
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    function int power(int exponent);
      int e;
      e = exponent % 1023;
      if (e < 0) begin
        e = e + 1023;
      end
      return gf_exp[e];
    endfunction

    function int inverse(int a);
      return gf_exp[(1023 - gf_log[a]) % 1023];
    endfunction

    function int length(int code);
      return (code != 0) ? 528 : 544;
    endfunction

    function int strength(int code);
      return (code != 0) ? 7 : 15;
    endfunction

    // Encode a random message, parity at the lowest degrees
    function void encode(int code);
      int parity [30];
      int feedback;
      int checks;
      checks = 2 * strength(code);
      for (int i = 0; i < 30; i++) begin
        parity[i] = 0;
      end
      for (int degree = length(code) - 1; degree >= checks; degree--) begin
        word[degree] = $urandom_range(1023);
        feedback = word[degree] ^ parity[checks - 1];
        for (int i = checks - 1; i > 0; i--) begin
          parity[i] = parity[i - 1] ^ mult(feedback, generator[code][i]);
        end
        parity[0] = mult(feedback, generator[code][0]);
      end
      for (int i = 0; i < checks; i++) begin
        word[i] = parity[i];
      end
      for (int i = 0; i < 544; i++) begin
        error_at[i] = 0;
      end
      for (int j = 0; j < checks; j++) begin
        if (syndrome(code, j) != 0) begin
          $display("ERROR encoder produced a nonzero syndrome");
          faults = faults + 1;
        end
      end
    endfunction

    function int syndrome(int code, int root);
      int value;
      value = 0;
      for (int degree = length(code) - 1; degree >= 0; degree--) begin
        value = mult(value, power(root)) ^ word[degree];
      end
      return value;
    endfunction

    function void add_error(int code, int degree, int value);
      if (degree >= 0 && degree < length(code) && value != 0) begin
        word[degree] = word[degree] ^ value;
        error_at[degree] = 1;
      end
    endfunction

    function int random_symbol();
      return $urandom_range(1023, 1);
    endfunction

    function void inject(int code, int pattern);
      int n;
      int t;
      int errors;
      int start;
      int budget;
      n = length(code);
      t = strength(code);
      case (pattern)
        RANDOM, BEYOND: begin
          errors = (pattern == RANDOM) ? $urandom_range(t) : $urandom_range(t + 12, t + 1);
          while (errors > 0) begin
            int degree;
            degree = $urandom_range(n - 1);
            if (error_at[degree] == 0) begin
              add_error(code, degree, random_symbol());
              errors = errors - 1;
            end
          end
        end
        BURST, LONGEST_BURST, BEYOND_BURST: begin
          if (pattern == BURST) begin
            errors = $urandom_range(t, 1);
          end else if (pattern == LONGEST_BURST) begin
            errors = t;
          end else begin
            errors = $urandom_range(2 * t + 4, t + 1);
          end
          start = $urandom_range(n - errors);
          for (int i = 0; i < errors; i++) begin
            add_error(code, start + i, random_symbol());
          end
        end
        CROSSING: begin
          // Place short runs across the four-position groups
          budget = t;
          start = 4 * $urandom_range(8) + $urandom_range(3, 1);
          while (budget > 0 && start < n - 8) begin
            errors = $urandom_range(5, 2);
            if (errors > budget) begin
              errors = budget;
            end
            for (int i = 0; i < errors; i++) begin
              add_error(code, start + i, random_symbol());
            end
            budget = budget - errors;
            start = 4 * ((start + errors) / 4 + $urandom_range(12, 1)) + $urandom_range(3);
          end
        end
        SCATTERED: begin
          // Spread exactly t errors with gaps, one run each
          start = $urandom_range(3);
          for (int i = 0; i < t; i++) begin
            add_error(code, start, random_symbol());
            start = start + 2 + $urandom_range((n - 2 * t - 8) / t);
          end
        end
        EDGES: begin
          errors = $urandom_range(t, 2);
          add_error(code, 0, random_symbol());
          add_error(code, n - 1, random_symbol());
          for (int i = 1; i < errors / 2; i++) begin
            add_error(code, i, random_symbol());
            add_error(code, n - 1 - i, random_symbol());
          end
        end
        MISCORRECT: begin
          // Add t + 1 of the 2t + 1 terms of x^k g(x), so the nearest codeword is t symbols away
          int picked [31];
          int remaining;
          start = $urandom_range(n - 2 * t - 1);
          for (int i = 0; i <= 2 * t; i++) begin
            picked[i] = 0;
          end
          remaining = t + 1;
          while (remaining > 0) begin
            int term;
            term = $urandom_range(2 * t);
            if (picked[term] == 0) begin
              picked[term] = 1;
              remaining = remaining - 1;
              add_error(code, start + term, generator[code][term]);
            end
          end
        end
        LONG_LOCATOR: begin
          long_locator(code);
        end
        NULL_SYNDROMES: begin
          // Multiply (x - 1), and maybe (x - alpha), by random factors, so S0 or S0 and S1 are zero
          int factor [16];
          int zeros;
          int degree;
          int value;
          zeros = $urandom_range(2, 1);
          degree = zeros + $urandom_range(t - 1 - zeros);
          for (int i = 0; i < 16; i++) begin
            factor[i] = 0;
          end
          factor[0] = 1;
          for (int i = 0; i < degree; i++) begin
            int root;
            root = (i < zeros) ? power(i) : random_symbol();
            for (int k = i + 1; k > 0; k--) begin
              factor[k] = factor[k - 1] ^ mult(factor[k], root);
            end
            factor[0] = mult(factor[0], root);
          end
          value = random_symbol();
          start = $urandom_range(n - 1 - degree);
          for (int i = 0; i <= degree; i++) begin
            add_error(code, start + i, mult(value, factor[i]));
          end
          for (int j = 0; j < zeros; j++) begin
            if (syndrome(code, j) != 0) begin
              $display("ERROR null syndrome pattern gives a nonzero S%0d", j);
              faults = faults + 1;
            end
          end
        end
        QUOTIENT: begin
          // Add g(x) / (x - 1), so S0 is nonzero and S1 .. S29 are zero
          int quotient [30];
          int remainder [31];
          for (int i = 0; i <= 30; i++) begin
            remainder[i] = generator[0][i];
          end
          for (int i = 30; i > 0; i--) begin
            quotient[i - 1] = remainder[i];
            remainder[i - 1] = remainder[i - 1] ^ remainder[i];
          end
          for (int i = 0; i < 30; i++) begin
            add_error(code, i, quotient[i]);
          end
          for (int j = 0; j < 30; j++) begin
            if ((syndrome(code, j) != 0) != (j == 0)) begin
              $display("ERROR quotient pattern gives the wrong syndromes");
              faults = faults + 1;
            end
          end
        end
        default: begin
        end
      endcase
      injected = 0;
      for (int i = 0; i < n; i++) begin
        injected = injected + error_at[i];
      end
    endfunction

    // Give RS(528,514) a word whose locator has degree 8 and 8 roots among the positions
    function void long_locator(int code);
      int positions [8];
      int locator [9];
      int target [14];
      int matrix [14][15];
      int located;
      int pivot;
      int scale;
      int candidate;
      located = 0;
      while (located == 0) begin
        // Choose 7 positions and derive the 8th so that the x^7 term cancels
        for (int i = 0; i < 7; i++) begin
          positions[i] = $urandom_range(length(code) - 1);
        end
        for (int i = 0; i <= 8; i++) begin
          locator[i] = 0;
        end
        locator[0] = 1;
        for (int i = 0; i < 7; i++) begin
          for (int k = i + 1; k > 0; k--) begin
            locator[k] = locator[k] ^ mult(locator[k - 1], power(positions[i]));
          end
        end
        if (locator[6] == 0 || locator[7] == 0) begin
          continue;
        end
        candidate = mult(locator[7], inverse(locator[6]));
        positions[7] = gf_log[candidate];
        located = (positions[7] < length(code)) ? 1 : 0;
        for (int i = 0; i < 7; i++) begin
          for (int k = i + 1; k < 8; k++) begin
            if (positions[i] == positions[k]) begin
              located = 0;
            end
          end
        end
      end
      for (int k = 8; k > 0; k--) begin
        locator[k] = locator[k] ^ mult(locator[k - 1], power(positions[7]));
      end

      // Let the syndromes follow that locator from S7 on, with S0 .. S6 zero
      for (int j = 0; j < 7; j++) begin
        target[j] = 0;
      end
      target[7] = locator[8];
      for (int j = 8; j < 14; j++) begin
        target[j] = 0;
        for (int i = 1; i <= 8; i++) begin
          target[j] = target[j] ^ mult(locator[i], target[j - i]);
        end
      end

      // Solve for errors at degrees 0 .. 13 that give those syndromes
      for (int j = 0; j < 14; j++) begin
        for (int d = 0; d < 14; d++) begin
          matrix[j][d] = power(j * d);
        end
        matrix[j][14] = target[j];
      end
      for (int column = 0; column < 14; column++) begin
        pivot = column;
        while (matrix[pivot][column] == 0) begin
          pivot = pivot + 1;
        end
        for (int d = 0; d < 15; d++) begin
          int swap;
          swap = matrix[column][d];
          matrix[column][d] = matrix[pivot][d];
          matrix[pivot][d] = swap;
        end
        scale = inverse(matrix[column][column]);
        for (int d = 0; d < 15; d++) begin
          matrix[column][d] = mult(matrix[column][d], scale);
        end
        for (int j = 0; j < 14; j++) begin
          if (j != column && matrix[j][column] != 0) begin
            scale = matrix[j][column];
            for (int d = 0; d < 15; d++) begin
              matrix[j][d] = matrix[j][d] ^ mult(scale, matrix[column][d]);
            end
          end
        end
      end
      for (int d = 0; d < 14; d++) begin
        add_error(code, d, matrix[d][14]);
      end
    endfunction

    // Decode by Berlekamp-Massey with inversion and search every position
    function void decode(int code);
      int n;
      int t;
      int syndromes [30];
      int locator [32];
      int previous [32];
      int saved [32];
      int degree_bound;
      int shift;
      int last_discrepancy;
      int discrepancy;
      int factor;
      int roots;
      int run;
      int slots;
      int mismatch;
      n = length(code);
      t = strength(code);
      for (int j = 0; j < 2 * t; j++) begin
        syndromes[j] = syndrome(code, j);
      end
      for (int i = 0; i < 32; i++) begin
        locator[i] = 0;
        previous[i] = 0;
      end
      locator[0] = 1;
      previous[0] = 1;
      degree_bound = 0;
      shift = 1;
      last_discrepancy = 1;
      for (int r = 0; r < 2 * t; r++) begin
        discrepancy = syndromes[r];
        for (int i = 1; i <= degree_bound; i++) begin
          discrepancy = discrepancy ^ mult(locator[i], syndromes[r - i]);
        end
        if (discrepancy == 0) begin
          shift = shift + 1;
        end else begin
          factor = mult(discrepancy, inverse(last_discrepancy));
          saved = locator;
          for (int i = 31; i >= shift; i--) begin
            locator[i] = locator[i] ^ mult(factor, previous[i - shift]);
          end
          if (2 * degree_bound <= r) begin
            degree_bound = r + 1 - degree_bound;
            previous = saved;
            last_discrepancy = discrepancy;
            shift = 1;
          end else begin
            shift = shift + 1;
          end
        end
      end

      // Collect the runs in ascending degree
      roots = 0;
      run = 0;
      slots = 1;
      mismatch = 0;
      for (int degree = 0; degree <= n; degree++) begin
        int root;
        root = 0;
        if (degree < n) begin
          int value;
          value = 0;
          for (int j = 0; j < 32; j++) begin
            value = value ^ mult(locator[j], power(-degree * j));
          end
          root = (value == 0) ? 1 : 0;
          if (root != error_at[degree]) begin
            mismatch = 1;
          end
        end
        if (root != 0) begin
          roots = roots + 1;
          run = run + 1;
        end else if (run != 0) begin
          if (slots < 16) begin
            counters[slots] = 16 + run;
          end
          slots = slots + 1;
          run = 0;
        end
      end

      found_length = degree_bound;
      found_roots = roots;
      if (degree_bound > t || roots != degree_bound) begin
        counters[0] = 16;
        count = 1;
        flagged = flagged + 1;
      end else begin
        counters[0] = degree_bound;
        count = slots;
        if (injected > t) begin
          miscorrected = miscorrected + 1;
        end
      end

      // Check the reference itself against the injected errors
      if (injected <= t && (mismatch != 0 || degree_bound != injected)) begin
        $display("ERROR reference decoder disagrees with %0d injected errors", injected);
        faults = faults + 1;
      end
    endfunction
  endclass

  logic        clk;
  logic        rst_n;
  logic        beat_valid;
  logic        beat_ready;
  logic [39:0] beat_data;
  logic [7:0]  beat_phase;
  logic        beat_first;
  logic        beat_code;
  logic        hold;
  logic        idle;
  logic        upd_valid;
  logic        upd_ready;
  logic [5:0]  upd_bin;
  logic [4:0]  upd_counter;
  logic        upd_last;

  cuesta_decoder #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_phase  (beat_phase),
    .beat_first  (beat_first),
    .beat_code   (beat_code),
    .hold        (hold),
    .idle        (idle),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_bin     (upd_bin),
    .upd_counter (upd_counter),
    .upd_last    (upd_last)
  );

  // Clock and cycle count
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  codeword_model model;
  int failures;

  // Beat stream and expected updates
  beat_t   stream [$];
  update_t expected [$];
  int      expected_counters [MAX_CODEWORDS][16];
  int      expected_count [MAX_CODEWORDS];
  int      expected_bin [MAX_CODEWORDS];
  int      last_beat_time [MAX_CODEWORDS];
  int      head_time [MAX_CODEWORDS];
  int      done_time [MAX_CODEWORDS];
  int      done_order [$];
  int      next_id;

  // Build one codeword, its expected updates and its beats
  task automatic add_codeword(int code, int pattern, int beats_to_send = 0);
    int id;
    int n;
    int phase;
    int beats;
    id = next_id;
    next_id = next_id + 1;
    n = model.length(code);
    model.encode(code);
    model.inject(code, pattern);
    model.decode(code);
    phase = $urandom_range(255);
    expected_bin[id] = phase >> 2;
    expected_count[id] = model.count;
    for (int k = 0; k < 16; k++) begin
      expected_counters[id][k] = model.counters[k];
    end
    beats = (beats_to_send == 0) ? n / 4 : beats_to_send;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = {10'(model.word[n - 1 - 4 * b]), 10'(model.word[n - 2 - 4 * b]),
                   10'(model.word[n - 3 - 4 * b]), 10'(model.word[n - 4 - 4 * b])};
      beat.phase = (b == 0) ? 8'(phase) : 8'($urandom_range(255));
      beat.first = (b == 0);
      beat.code = (b == 0) ? code[0] : 1'($urandom_range(1));
      beat.id = 16'(id);
      stream.push_back(beat);
    end
  endtask

  task automatic add_stray_beats(int count);
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.data = {$urandom(), 8'($urandom())};
      beat.phase = 8'($urandom_range(255));
      beat.first = 1'b0;
      beat.code = 1'($urandom_range(1));
      beat.id = 16'(NO_CODEWORD);
      stream.push_back(beat);
    end
  endtask

  // Framing model of the bench
  logic model_open;
  int   model_count;
  int   model_code;
  int   model_id;
  int   outstanding;

  task automatic take_beat(beat_t beat);
    if (beat.first) begin
      model_open = 1'b1;
      model_count = 1;
      model_code = beat.code;
      model_id = beat.id;
    end else if (model_open) begin
      model_count = model_count + 1;
      if (beat.id != 16'(model_id)) begin
        $display("ERROR bench stream mixes codewords %0d and %0d", model_id, beat.id);
        failures = failures + 1;
      end
      if (model_count == model.length(model_code) / 4) begin
        model_open = 1'b0;
        last_beat_time[model_id] = now;
        outstanding = outstanding + 1;
        for (int k = 0; k < expected_count[model_id]; k++) begin
          update_t entry;
          entry.id = 16'(model_id);
          entry.bin = 6'(expected_bin[model_id]);
          entry.counter = 5'(expected_counters[model_id][k]);
          entry.last = (k == expected_count[model_id] - 1);
          entry.head = (k == 0);
          expected.push_back(entry);
        end
      end
    end else if (beat.id != 16'(NO_CODEWORD)) begin
      $display("ERROR bench sent codeword %0d without its first beat", beat.id);
      failures = failures + 1;
    end
  endtask

  task automatic take_update(logic [5:0] bin, logic [4:0] counter, logic last);
    update_t entry;
    if (expected.size() == 0) begin
      $display("ERROR unexpected update bin %0d counter %0d at cycle %0d", bin, counter, now);
      failures = failures + 1;
      return;
    end
    entry = expected.pop_front();
    if (entry.bin != bin || entry.counter != counter || entry.last != last) begin
      $display("ERROR codeword %0d: update bin %0d counter %0d last %0d, expected bin %0d counter %0d last %0d",
               entry.id, bin, counter, last, entry.bin, entry.counter, entry.last);
      failures = failures + 1;
    end
    if (entry.head) begin
      head_time[entry.id] = now;
    end
    if (entry.last) begin
      done_time[entry.id] = now;
      done_order.push_back(int'(entry.id));
      outstanding = outstanding - 1;
    end
  endtask

  // Drive and observe at the falling edge
  int         valid_percent;
  int         ready_percent;
  int         stalls;
  int         waits;
  bit         beat_taken;
  bit         update_taken;
  bit         checking;
  logic [5:0] taken_bin;
  logic [4:0] taken_counter;
  logic       taken_last;

  initial begin
    beat_valid = 1'b0;
    beat_data = '0;
    beat_phase = '0;
    beat_first = 1'b0;
    beat_code = 1'b0;
    upd_ready = 1'b1;
    beat_taken = 1'b0;
    update_taken = 1'b0;
    forever begin
      @(negedge clk);
      if (checking) begin
        if (beat_taken) begin
          take_beat(stream.pop_front());
        end
        if (update_taken) begin
          take_update(taken_bin, taken_counter, taken_last);
        end
        if (idle != !(model_open || outstanding != 0)) begin
          $display("ERROR idle is %0d with %0d codewords outstanding at cycle %0d", idle, outstanding, now);
          failures = failures + 1;
        end
      end

      // Offer the next beat, keeping an offered one until it is taken
      if (!(beat_valid && !beat_taken)) begin
        beat_valid = (stream.size() != 0) && ($urandom_range(99) < valid_percent);
      end
      if (stream.size() == 0) begin
        beat_valid = 1'b0;
      end
      if (beat_valid) begin
        beat_data = stream[0].data;
        beat_phase = stream[0].phase;
        beat_first = stream[0].first;
        beat_code = stream[0].code;
      end
      upd_ready = ($urandom_range(99) < ready_percent);

      // Sample the handshakes that the next rising edge will see
      #1;
      beat_taken = checking && beat_valid && beat_ready;
      update_taken = checking && upd_valid && upd_ready;
      taken_bin = upd_bin;
      taken_counter = upd_counter;
      taken_last = upd_last;
      if (beat_valid && !beat_ready) begin
        waits = waits + 1;
        if (upd_ready && !hold) begin
          stalls = stalls + 1;
        end
      end
      if (beat_taken && hold && (beat_first || !model_open)) begin
        $display("ERROR a beat that opens no codeword was taken under hold at cycle %0d", now);
        failures = failures + 1;
      end
    end
  end

  // Test bookkeeping
  int    passed;
  int    failed;
  int    test_failures;
  string test_name;

  task automatic start_test(string name);
    test_name = name;
    test_failures = failures + model.faults;
    done_order.delete();
    stalls = 0;
    waits = 0;
    $display("[%0d] %s: started", now, name);
  endtask

  task automatic end_test();
    if (failures + model.faults == test_failures) begin
      passed = passed + 1;
      $display("[%0d] %s: PASS", now, test_name);
    end else begin
      failed = failed + 1;
      $display("[%0d] %s: FAIL (%0d errors)", now, test_name, failures + model.faults - test_failures);
    end
  endtask

  task automatic drain(int limit = 200000);
    int waited;
    waited = 0;
    while ((stream.size() != 0 || model_open || outstanding != 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      $display("ERROR %s did not drain: %0d beats, %0d codewords outstanding", test_name, stream.size(), outstanding);
      failures = failures + 1;
    end
    repeat (4) @(posedge clk);
  endtask

  // Print spacing and latency over the codewords finished in this test
  task automatic report_timing(string label, int skip, int bound_spacing, int bound_latency);
    int count;
    int spacing;
    int spacing_total;
    int spacing_min;
    int spacing_max;
    int latency;
    int latency_max;
    int latency_min;
    int id;
    count = 0;
    spacing_total = 0;
    spacing_min = 1 << 30;
    spacing_max = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    for (int k = 0; k < done_order.size(); k++) begin
      id = done_order[k];
      latency = done_time[id] - last_beat_time[id];
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (k > skip) begin
        spacing = head_time[id] - head_time[done_order[k - 1]];
        spacing_total = spacing_total + spacing;
        count = count + 1;
        if (spacing < spacing_min) begin
          spacing_min = spacing;
        end
        if (spacing > spacing_max) begin
          spacing_max = spacing;
        end
      end
    end
    if (count == 0) begin
      $display("ERROR %s: no codeword spacing measured", label);
      failures = failures + 1;
      return;
    end
    $display("  %s: %0d codewords, spacing min %0d max %0d mean %0.2f cycles, latency min %0d max %0d cycles, %0d input stalls",
             label, done_order.size(), spacing_min, spacing_max, real'(spacing_total) / count, latency_min, latency_max, stalls);
    if (spacing_total > bound_spacing * count) begin
      $display("ERROR %s: mean spacing above %0d cycles", label, bound_spacing);
      failures = failures + 1;
    end
    if (latency_max > bound_latency) begin
      $display("ERROR %s: latency above %0d cycles", label, bound_latency);
      failures = failures + 1;
    end
    if (stalls != 0) begin
      $display("ERROR %s: beat_ready fell %0d times with upd_ready high", label, stalls);
      failures = failures + 1;
    end
  endtask

  // Latency from the edge taking the last beat to the edge taking the last update
  localparam int LATENCY_BOUND = (MULTIPLIERS >= 48) ? 181 : 209;

  // Test sequence
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = new();
    next_id = 0;
    failures = 0;
    passed = 0;
    failed = 0;
    model_open = 1'b0;
    outstanding = 0;
    checking = 1'b0;
    hold = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    $display("decoder unit bench, MULTIPLIERS = %0d, seed %0d", MULTIPLIERS, seed);

    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #2;
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // Correctable patterns in both codes
    start_test("correctable patterns");
    valid_percent = 80;
    for (int k = 0; k < 60; k++) begin
      add_codeword(k % 2, (k % 12 < 2) ? CLEAN : ((k % 12 < 6) ? NULL_SYNDROMES : RANDOM));
      add_codeword(k % 2, BURST);
      add_codeword(k % 2, (k % 3 == 0) ? LONGEST_BURST : CROSSING);
      add_codeword(k % 2, (k % 4 < 2) ? SCATTERED : EDGES);
    end
    drain();
    end_test();

    // Beyond t, and g(x) / (x - 1) added to a codeword
    start_test("beyond t");
    valid_percent = 100;
    model.flagged = 0;
    model.miscorrected = 0;
    for (int k = 0; k < 40; k++) begin
      add_codeword(k % 2, (k % 4 < 2) ? BEYOND : BEYOND_BURST);
    end
    for (int k = 0; k < 8; k++) begin
      add_codeword(k % 2, MISCORRECT);
    end
    for (int k = 0; k < 6; k++) begin
      add_codeword(1, LONG_LOCATOR);
      if (model.found_length != 8 || model.found_roots != 8) begin
        $display("ERROR long locator word gives length %0d with %0d roots", model.found_length, model.found_roots);
        failures = failures + 1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      add_codeword(0, QUOTIENT);
      if (expected_counters[next_id - 1][0] != 16) begin
        $display("ERROR reference decoder counts the quotient word as correctable");
        failures = failures + 1;
      end
    end
    drain();
    $display("  %0d flagged uncorrectable, %0d miscorrected, each as the reference decoder", model.flagged, model.miscorrected);
    if (model.miscorrected < 8) begin
      $display("ERROR the words placed t symbols from another codeword were not all miscorrected");
      failures = failures + 1;
    end
    end_test();

    // Sustained streams with t scattered errors for the longest update lists
    start_test("sustained RS(544,514)");
    for (int k = 0; k < 40; k++) begin
      add_codeword(0, (k % 2 == 0) ? SCATTERED : RANDOM);
    end
    drain();
    report_timing("RS(544,514)", 2, 136, LATENCY_BOUND);
    end_test();

    start_test("sustained RS(528,514)");
    for (int k = 0; k < 40; k++) begin
      add_codeword(1, (k % 2 == 0) ? SCATTERED : RANDOM);
    end
    drain();
    report_timing("RS(528,514)", 2, 132, LATENCY_BOUND);
    end_test();

    // Gapless code changes
    start_test("code changes");
    for (int k = 0; k < 40; k++) begin
      add_codeword((k / 2 + k) % 2, RANDOM);
    end
    for (int k = 0; k < 10; k++) begin
      add_codeword(0, SCATTERED);
      add_codeword(1, SCATTERED);
      add_codeword(1, RANDOM);
    end
    drain();
    report_timing("mixed codes", 2, 136, LATENCY_BOUND);
    end_test();

    // Early first beats and stray beats
    start_test("framing errors");
    valid_percent = 90;
    for (int k = 0; k < 16; k++) begin
      int code;
      int beats;
      code = $urandom_range(1);
      beats = (k % 4 == 0) ? model.length(code) / 4 - 1 : $urandom_range(model.length(code) / 4 - 1, 1);
      add_stray_beats($urandom_range(3));
      add_codeword(code, RANDOM, beats);
      add_codeword(1 - code, RANDOM);
      add_stray_beats($urandom_range(5, 1));
      add_codeword(code, BURST);
    end
    drain();
    end_test();

    // Let the open codeword finish under hold, take nothing new and wait for idle
    start_test("hold and idle");
    valid_percent = 100;
    for (int k = 0; k < 6; k++) begin
      add_codeword(k % 2, RANDOM);
    end
    add_stray_beats(3);
    for (int k = 0; k < 4; k++) begin
      add_codeword(k % 2, SCATTERED);
    end
    repeat (200) @(posedge clk);
    @(negedge clk);
    hold = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!idle && waited < 2000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (!idle || outstanding != 0 || model_open) begin
        $display("ERROR idle not reached under hold");
        failures = failures + 1;
      end
      $display("  idle %0d cycles after hold, %0d beats waiting", waited, stream.size());
    end
    begin
      int waiting_beats;
      waiting_beats = stream.size();
      repeat (300) @(posedge clk);
      if (stream.size() != waiting_beats || !idle) begin
        $display("ERROR beats taken under hold while idle");
        failures = failures + 1;
      end
    end
    @(negedge clk);
    hold = 1'b0;
    repeat (250) @(posedge clk);
    @(negedge clk);
    hold = 1'b1;
    repeat (600) @(posedge clk);
    @(negedge clk);
    hold = 1'b0;
    drain();

    // Keep the next first beat out under hold while a cut codeword is open
    add_codeword(0, RANDOM, 100);
    add_codeword(1, RANDOM);
    while (!(model_open && model_count > 20)) begin
      @(posedge clk);
    end
    @(negedge clk);
    hold = 1'b1;
    repeat (300) @(posedge clk);
    if (!model_open || stream.size() != 132) begin
      $display("ERROR the first beat after a cut codeword was taken under hold");
      failures = failures + 1;
    end
    @(negedge clk);
    hold = 1'b0;
    drain();
    end_test();

    // Back-pressure on the updates
    start_test("update back-pressure");
    ready_percent = 30;
    for (int k = 0; k < 16; k++) begin
      add_codeword(k % 2, (k % 3 == 0) ? SCATTERED : RANDOM);
    end
    repeat (1500) @(posedge clk);
    @(negedge clk);
    ready_percent = 0;
    waits = 0;
    for (int k = 0; k < 8; k++) begin
      add_codeword(k % 2, SCATTERED);
    end
    repeat (3000) @(posedge clk);
    if (waits < 1000) begin
      $display("ERROR beat_ready did not hold the beats back while updates were blocked");
      failures = failures + 1;
    end
    $display("  beat_ready low in %0d of 3000 cycles while updates were blocked", waits);
    ready_percent = 50;
    drain();
    ready_percent = 100;
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

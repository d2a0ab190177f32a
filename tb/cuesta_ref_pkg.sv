// Reed-Solomon reference model

package cuesta_ref_pkg;

  localparam int FIELD_ORDER = 1023;
  localparam int FIELD_POLYNOMIAL = 'h409;
  localparam int LONGEST = 544;

  typedef int word_t[LONGEST];

  typedef struct {
    bit uncorrectable;
    int length;
    int roots;
    int corrected;
    int positions[16];
    int updates;
    int counters[17];
  } outcome_t;

  // Code parameters (code 0 is RS(544,514), code 1 is RS(528,514))

  function automatic int code_length(int code);
    return code ? 528 : 544;
  endfunction

  function automatic int code_strength(int code);
    return code ? 7 : 15;
  endfunction

  function automatic int code_parity(int code);
    return 2 * code_strength(code);
  endfunction

  // Field arithmetic and the codec sit in a class, so that Verilator compiles them once instead of
  // inlining them at every call.
  class reed_solomon;

    static int exp_table[2 * FIELD_ORDER];
    static int log_table[FIELD_ORDER + 1];
    static bit tables_ready = 0;

    static function void build_tables();
      int value;
      value = 1;
      for (int i = 0; i < FIELD_ORDER; i++) begin
        exp_table[i] = value;
        exp_table[i + FIELD_ORDER] = value;
        log_table[value] = i;
        value = value << 1;
        if (value & 'h400) value = value ^ FIELD_POLYNOMIAL;
      end
      log_table[0] = -1;
      tables_ready = 1;
    endfunction

    static function int gf_multiply(int a, int b);
      if (a == 0 || b == 0) return 0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function int gf_inverse(int a);
      return exp_table[(FIELD_ORDER - log_table[a]) % FIELD_ORDER];
    endfunction

    static function int gf_power(int exponent);
      int reduced;
      reduced = exponent % FIELD_ORDER;
      if (reduced < 0) reduced += FIELD_ORDER;
      return exp_table[reduced];
    endfunction

    // Generator polynomial, coefficient i of x^i, monic of degree 2t
    static function void generator(int code, output int g[31]);
      int parity;
      parity = code_parity(code);
      foreach (g[i]) g[i] = 0;
      g[0] = 1;
      for (int root = 0; root < parity; root++) begin
        for (int i = root + 1; i > 0; i--) g[i] = g[i - 1] ^ gf_multiply(g[i], gf_power(root));
        g[0] = gf_multiply(g[0], gf_power(root));
      end
    endfunction

    // Systematic encoder: message symbols sit at degrees 2t and up, parity below
    static function void encode(int code, ref word_t word);
      int g[31];
      int remainder[30];
      int parity;
      int feedback;
      if (!tables_ready) build_tables();
      generator(code, g);
      parity = code_parity(code);
      foreach (remainder[i]) remainder[i] = 0;
      for (int degree = code_length(code) - 1; degree >= parity; degree--) begin
        feedback = word[degree] ^ remainder[parity - 1];
        for (int j = parity - 1; j > 0; j--) remainder[j] = remainder[j - 1] ^ gf_multiply(feedback, g[j]);
        remainder[0] = gf_multiply(feedback, g[0]);
      end
      for (int j = 0; j < parity; j++) word[j] = remainder[j];
      for (int degree = code_length(code); degree < LONGEST; degree++) word[degree] = 0;
    endfunction

    static function void syndromes(int code, const ref word_t word, output int syndrome[30]);
      int value;
      int step;
      foreach (syndrome[j]) syndrome[j] = 0;
      for (int j = 0; j < code_parity(code); j++) begin
        value = 0;
        step = gf_power(j);
        for (int degree = code_length(code) - 1; degree >= 0; degree--) value = gf_multiply(value, step) ^ word[degree];
        syndrome[j] = value;
      end
    endfunction

    // Bounded-distance decoder: Berlekamp-Massey length, then a root search over the n positions
    static function outcome_t decode(int code, const ref word_t word);
      outcome_t outcome;
      int syndrome[30];
      int locator[31];
      int previous[31];
      int saved[31];
      int length;
      int shift;
      int previous_discrepancy;
      int discrepancy;
      int scale;
      int sum;
      int run;
      if (!tables_ready) build_tables();
      syndromes(code, word, syndrome);

      // Run Berlekamp-Massey
      foreach (locator[i]) begin
        locator[i] = 0;
        previous[i] = 0;
      end
      locator[0] = 1;
      previous[0] = 1;
      length = 0;
      shift = 1;
      previous_discrepancy = 1;
      for (int r = 0; r < code_parity(code); r++) begin
        discrepancy = syndrome[r];
        for (int i = 1; i <= length; i++) discrepancy ^= gf_multiply(locator[i], syndrome[r - i]);
        if (discrepancy == 0) begin
          shift++;
        end else begin
          saved = locator;
          scale = gf_multiply(discrepancy, gf_inverse(previous_discrepancy));
          for (int i = 0; i + shift <= 30; i++) locator[i + shift] ^= gf_multiply(scale, previous[i]);
          if (2 * length <= r) begin
            length = r + 1 - length;
            previous = saved;
            previous_discrepancy = discrepancy;
            shift = 1;
          end else begin
            shift++;
          end
        end
      end

      // Search the n positions for roots
      outcome.length = length;
      outcome.roots = 0;
      outcome.corrected = 0;
      foreach (outcome.positions[i]) outcome.positions[i] = -1;
      for (int degree = 0; degree < code_length(code); degree++) begin
        sum = 0;
        for (int i = 0; i <= length && i <= 30; i++) sum ^= gf_multiply(locator[i], gf_power(-degree * i));
        if (sum == 0) begin
          if (outcome.roots < 16) outcome.positions[outcome.roots] = degree;
          outcome.roots++;
        end
      end

      // Turn the result into counter updates
      foreach (outcome.counters[i]) outcome.counters[i] = -1;
      outcome.uncorrectable = length > code_strength(code) || outcome.roots != length;
      if (outcome.uncorrectable) begin
        outcome.updates = 1;
        outcome.counters[0] = 16;
        return outcome;
      end
      outcome.corrected = length;
      outcome.updates = 1;
      outcome.counters[0] = length;
      run = 0;
      for (int i = 0; i < length; i++) begin
        run++;
        if (i == length - 1 || outcome.positions[i + 1] != outcome.positions[i] + 1) begin
          outcome.counters[outcome.updates] = 16 + run;
          outcome.updates++;
          run = 0;
        end
      end
      return outcome;
    endfunction

    // Error patterns

    // g(x)/(x+1): weight 2t, every syndrome but S0 zero
    static function void generator_quotient(int code, output int quotient[30]);
      int g[31];
      int parity;
      generator(code, g);
      parity = code_parity(code);
      foreach (quotient[i]) quotient[i] = 0;
      quotient[parity - 1] = g[parity];
      for (int i = parity - 1; i > 0; i--) quotient[i - 1] = g[i] ^ quotient[i];
    endfunction

    static function int random_symbol();
      return $urandom_range(1, FIELD_ORDER);
    endfunction

  endclass

endpackage

// Switching run stimulus and expected bins

module switching_stimulus;

  import cuesta_ref_pkg::*;

  localparam int CODE = 0;
  localparam int BEATS_PER_CODEWORD = 136;

  int codewords = 40;
  int seed = 1;
  string beat_file = "beats.hex";
  string bin_file = "bins.hex";

  longint unsigned expected[64][32];
  int uncorrectable = 0;
  int corrected_symbols = 0;
  int longest_run = 0;

  // Pick distinct random positions
  function automatic void scattered(int count, ref int positions[$]);
    bit used[int];
    int position;
    positions.delete();
    while (positions.size() < count) begin
      position = $urandom_range(0, code_length(CODE) - 1);
      if (!used.exists(position)) begin
        used[position] = 1;
        positions.push_back(position);
      end
    end
  endfunction

  // Place runs of 1 to 6 symbols with gaps between them
  function automatic void bursts(int count, ref int positions[$]);
    int position;
    int piece;
    int left;
    positions.delete();
    left = count;
    position = $urandom_range(0, code_length(CODE) - 8 * count - 1);
    while (left > 0) begin
      piece = $urandom_range(1, left < 6 ? left : 6);
      for (int j = 0; j < piece; j++) positions.push_back(position + j);
      position += piece + $urandom_range(1, 6);
      left -= piece;
    end
  endfunction

  initial begin
    word_t word;
    outcome_t outcome;
    int positions[$];
    int roll;
    int count;
    int phase;
    int bin;
    int beat_handle;
    int bin_handle;
    bit [39:0] data;

    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("beats=%s", beat_file));
    void'($value$plusargs("bins=%s", bin_file));
    void'($urandom(seed));
    reed_solomon::build_tables();
    foreach (expected[b, c]) expected[b][c] = 0;

    beat_handle = $fopen(beat_file, "w");
    bin_handle = $fopen(bin_file, "w");
    if (beat_handle == 0 || bin_handle == 0) $fatal(1, "cannot open %s or %s", beat_file, bin_file);
    $display("building %0d RS(544,514) codewords, seed %0d", codewords, seed);

    for (int i = 0; i < codewords; i++) begin

      // Encode a random message
      foreach (word[d]) word[d] = 0;
      for (int d = code_parity(CODE); d < code_length(CODE); d++) word[d] = $urandom_range(0, 1023);
      reed_solomon::encode(CODE, word);

      // Add scattered errors, bursts or too many errors
      roll = $urandom_range(0, 99);
      if (roll < 10) begin
        count = 0;
        positions.delete();
      end else if (roll < 50) begin
        count = $urandom_range(1, code_strength(CODE));
        scattered(count, positions);
      end else if (roll < 90) begin
        count = $urandom_range(1, code_strength(CODE));
        bursts(count, positions);
      end else begin
        count = $urandom_range(code_strength(CODE) + 1, code_strength(CODE) + 10);
        scattered(count, positions);
      end
      foreach (positions[k]) word[positions[k]] ^= reed_solomon::random_symbol();

      // Decode with the reference model and count
      outcome = reed_solomon::decode(CODE, word);
      phase = $urandom_range(0, 255);
      bin = phase >> 2;
      for (int u = 0; u < outcome.updates; u++) expected[bin][outcome.counters[u]]++;
      if (outcome.uncorrectable) uncorrectable++;
      else corrected_symbols += outcome.corrected;
      for (int u = 1; u < outcome.updates; u++) if (outcome.counters[u] - 16 > longest_run) longest_run = outcome.counters[u] - 16;

      // Write the beats, first symbol in time in bits 39:30
      for (int b = 0; b < BEATS_PER_CODEWORD; b++) begin
        for (int s = 0; s < 4; s++) data[39 - 10 * s -: 10] = 10'(word[code_length(CODE) - 1 - 4 * b - s]);
        $fwrite(beat_handle, "%01h_%02h_%010h\n", b == 0, b == 0 ? 8'(phase) : 8'($urandom), data);
      end
    end

    // Write the bins, counter c of bin b on line 32 b + c
    foreach (expected[b, c]) $fwrite(bin_handle, "%08h\n", 32'(expected[b][c]));
    $fclose(beat_handle);
    $fclose(bin_handle);
    $display("%0d codewords written to %s: %0d uncorrectable, %0d symbols corrected, longest run %0d",
             codewords, beat_file, uncorrectable, corrected_symbols, longest_run);
    $display("expected bins written to %s", bin_file);
    $finish;
  end

endmodule

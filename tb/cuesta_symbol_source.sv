// Capture block model and codeword monitor

module cuesta_symbol_source (
  input  logic        fe_clk,
  input  logic        rst_n,
  input  logic        sym_ready,
  output logic [39:0] sym_data,
  output logic [7:0]  sym_phase,
  output logic        sym_first,
  output logic        sym_valid
);

  import cuesta_ref_pkg::*;
  import cuesta_bench_pkg::*;
  import cuesta_bin_model_pkg::*;

  typedef struct {
    bit [39:0] data;
    bit [7:0] phase;
    bit first;
    int gap;
    int tag;
    longint serial;
  } beat_t;

  // Beats waiting to be offered
  beat_t beats[$];
  longint pushed = 0;
  bit offered = 0;
  bit took = 0;
  bit ready_sample = 0;

  // Transfer log
  longint cycle = 0;
  longint transfers = 0;
  longint last_serial = -1;
  realtime last_transfer_time = 0;
  longint held_cycles = 0;
  longint last_held_cycle = -1;
  bit hold_armed = 0;
  longint hold_transfers = -1;
  int steady_transfers = 0;

  // Rules on sym_ready set by the test
  bit ready_must_stay_high = 0;
  bit ready_must_be_low = 0;
  int errors = 0;

  // Code that the analyzer applies to a first beat, as the test knows it
  int code_now = 0;
  bit code_window = 0;

  // What each generated codeword should decode to (-1 for no prediction)
  int tag_code[int];
  int tag_expect[int];

  // Framing state
  bin_model model;
  bit open = 0;
  int open_code = 0;
  int open_length = 0;
  int open_count = 0;
  int open_phase = 0;
  int open_tag = 0;
  bit open_mixed = 0;
  realtime open_first_time = 0;
  longint open_first_cycle = 0;
  longint open_first_transfer = 0;
  word_t open_word;
  int stray_beats = 0;
  int abandoned = 0;
  int completed = 0;

  initial begin
    sym_data = 0;
    sym_phase = 0;
    sym_first = 0;
    sym_valid = 0;
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0.1f ns: symbol bus: %s", $realtime, text);
  endfunction

  task automatic attach(bin_model target);
    model = target;
  endtask

  // Queue a codeword, or beats from_beat to to_beat - 1 of it; returns the serial number of its first beat
  function automatic longint push_beats(const ref word_t word, input int code, input int phase, input int tag,
                                        input int from_beat, input int to_beat, input int gap);
    beat_t beat;
    int length;
    longint first_serial;
    length = code_length(code);
    first_serial = pushed;
    for (int b = from_beat; b < to_beat; b++) begin
      for (int s = 0; s < 4; s++) beat.data[39 - 10 * s -: 10] = 10'(word[length - 1 - 4 * b - s]);
      beat.first = (b == 0);
      beat.phase = beat.first ? 8'(phase) : 8'($urandom);
      beat.gap = (b == from_beat) ? gap : 0;
      beat.tag = tag;
      beat.serial = pushed;
      pushed++;
      beats.push_back(beat);
    end
    return first_serial;
  endfunction

  function automatic longint push_codeword(const ref word_t word, input int code, input int phase, input int tag,
                                           input int expected_counter, input int gap);
    tag_code[tag] = code;
    tag_expect[tag] = expected_counter;
    return push_beats(word, code, phase, tag, 0, code_length(code) / 4, gap);
  endfunction

  // Beats with sym_first low and random contents
  function automatic void push_stray(int count, int gap);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = {$urandom, 8'($urandom)};
      beat.phase = 8'($urandom);
      beat.first = 0;
      beat.gap = (i == 0) ? gap : 0;
      beat.tag = -1;
      beat.serial = pushed;
      pushed++;
      beats.push_back(beat);
    end
  endfunction

  function automatic void flush();
    beats.delete();
    offered = 0;
    took = 0;
  endfunction

  function automatic bit busy();
    return beats.size() > 0;
  endfunction

  // Framing as the interface specification gives it
  function automatic void complete();
    record_t record;
    outcome_t outcome;
    outcome = reed_solomon::decode(open_code, open_word);
    record.code = open_code;
    record.phase = open_phase;
    record.bin = open_phase >> 2;
    record.tag = open_mixed ? -1 : open_tag;
    record.first_time = open_first_time;
    record.last_time = $realtime;
    record.first_cycle = open_first_cycle;
    record.last_cycle = cycle;
    record.first_transfer = open_first_transfer;
    record.last_transfer = transfers;
    record.uncorrectable = outcome.uncorrectable;
    record.corrected = outcome.corrected;
    record.updates = outcome.updates;
    record.counters = outcome.counters;
    if (!open_mixed && tag_expect.exists(open_tag) && tag_expect[open_tag] >= 0 && tag_expect[open_tag] != outcome.counters[0])
      error($sformatf("reference model gives counter %0d for codeword %0d, its errors call for %0d (model fault)",
                      outcome.counters[0], open_tag, tag_expect[open_tag]));
    if (model != null) model.add_record(record);
    completed++;
    open = 0;
  endfunction

  function automatic void frame(beat_t beat);
    if (beat.first) begin
      if (open) abandoned++;
      if (code_window) error("a first beat transferred inside the window of a CODE write (bench timing)");
      if (beat.tag >= 0 && tag_code.exists(beat.tag) && tag_code[beat.tag] != code_now)
        error($sformatf("codeword %0d was built for code %0d but starts under code %0d (bench timing)", beat.tag, tag_code[beat.tag], code_now));
      open = 1;
      open_code = code_now;
      open_length = code_length(code_now);
      open_count = 0;
      open_phase = beat.phase;
      open_tag = beat.tag;
      open_mixed = 0;
      open_first_time = $realtime;
      open_first_cycle = cycle;
      open_first_transfer = transfers;
      foreach (open_word[i]) open_word[i] = 0;
    end
    if (!open) begin
      stray_beats++;
      return;
    end
    if (beat.tag != open_tag) open_mixed = 1;
    for (int s = 0; s < 4; s++) open_word[open_length - 1 - 4 * open_count - s] = int'(beat.data[39 - 10 * s -: 10]);
    open_count++;
    if (open_count == open_length / 4) complete();
  endfunction

  // Offer beats on the falling edge
  always @(negedge fe_clk) begin
    if (took) begin
      void'(beats.pop_front());
      took = 0;
      offered = 0;
    end
    if (!rst_n && sym_ready) error("sym_ready high while rst_n is low");
    if (ready_must_be_low && sym_ready) error("sym_ready high before the clear after reset has ended");
    if (beats.size() > 0 && !offered && beats[0].gap > 0) beats[0].gap--;
    else if (beats.size() > 0) offered = 1;
    if (offered) begin
      sym_valid = 1;
      sym_data = beats[0].data;
      sym_phase = beats[0].phase;
      sym_first = beats[0].first;
    end else begin
      sym_valid = 0;
      sym_data = {$urandom, 8'($urandom)};
      sym_phase = 8'($urandom);
      sym_first = 1'($urandom);
    end
    ready_sample = sym_ready;
  end

  // Take the beat on the rising edge where it transfers
  always @(posedge fe_clk) begin
    cycle++;
    if (sym_valid && ready_sample && rst_n && offered) begin
      took = 1;
      transfers++;
      last_serial = beats[0].serial;
      last_transfer_time = $realtime;
      frame(beats[0]);
      if (steady_transfers < 1000000) steady_transfers++;
    end else if (sym_valid && rst_n) begin
      held_cycles++;
      last_held_cycle = cycle;
      if (hold_armed) begin
        hold_transfers = transfers;
        hold_armed = 0;
      end
      if (ready_must_stay_high) error("sym_ready fell after the FIFO had filled");
    end
  end

  // Abandon the open codeword when the analyzer is reset
  always @(negedge rst_n) begin
    open = 0;
  end

endmodule

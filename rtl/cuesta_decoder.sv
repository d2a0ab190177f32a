// RS decoder datapath

module cuesta_decoder #(
  parameter int MULTIPLIERS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [39:0] beat_data,
  input  logic [7:0]  beat_phase,
  input  logic        beat_first,
  input  logic        beat_code,
  input  logic        hold,
  output logic        idle,
  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [5:0]  upd_bin,
  output logic [4:0]  upd_counter,
  output logic        upd_last
);

  logic             syndrome_busy;
  logic             syndrome_done;
  logic [29:0][9:0] syndromes;
  logic             syndrome_code;
  logic [5:0]       syndrome_bin;
  logic             solver_ready;
  logic             locator_valid;
  logic             locator_take;
  logic [15:0][9:0] locator;
  logic [4:0]       locator_length;
  logic             locator_code;
  logic [5:0]       locator_bin;
  logic             search_busy;
  logic             advance;
  logic             flags_valid;
  logic [3:0]       flags;
  logic             flags_last;
  logic [4:0]       flags_length;
  logic             flags_code;
  logic [5:0]       flags_bin;
  logic             tracker_busy;

  cuesta_syndrome u_syndrome (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_bin     (beat_phase[7:2]),
    .beat_first   (beat_first),
    .beat_code    (beat_code),
    .hold         (hold),
    .solver_ready (solver_ready),
    .busy         (syndrome_busy),
    .done         (syndrome_done),
    .syndromes    (syndromes),
    .done_code    (syndrome_code),
    .done_bin     (syndrome_bin)
  );

  cuesta_key_solver #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_key_solver (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (syndrome_done),
    .syndromes      (syndromes),
    .load_code      (syndrome_code),
    .load_bin       (syndrome_bin),
    .ready          (solver_ready),
    .result_valid   (locator_valid),
    .result_take    (locator_take),
    .locator        (locator),
    .locator_length (locator_length),
    .result_code    (locator_code),
    .result_bin     (locator_bin)
  );

  cuesta_chien_search u_chien_search (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .locator_valid  (locator_valid),
    .locator_take   (locator_take),
    .locator        (locator),
    .locator_length (locator_length),
    .locator_code   (locator_code),
    .locator_bin    (locator_bin),
    .busy           (search_busy),
    .flags_valid    (flags_valid),
    .flags          (flags),
    .flags_last     (flags_last),
    .flags_length   (flags_length),
    .flags_code     (flags_code),
    .flags_bin      (flags_bin)
  );

  cuesta_burst_tracker u_burst_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .flags_valid  (flags_valid),
    .flags        (flags),
    .flags_last   (flags_last),
    .flags_length (flags_length),
    .flags_code   (flags_code),
    .flags_bin    (flags_bin),
    .advance      (advance),
    .busy         (tracker_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_bin      (upd_bin),
    .upd_counter  (upd_counter),
    .upd_last     (upd_last)
  );

  // Report empty only when no unit holds a codeword or an update
  assign idle = !syndrome_busy && solver_ready && !search_busy && !flags_valid && !tracker_busy;

endmodule

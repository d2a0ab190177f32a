// Syndrome accumulator

module cuesta_syndrome
  import cuesta_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [39:0]      beat_data,
  input  logic [5:0]       beat_bin,
  input  logic             beat_first,
  input  logic             beat_code,
  input  logic             hold,
  input  logic             solver_ready,
  output logic             busy,
  output logic             done,
  output logic [29:0][9:0] syndromes,
  output logic             done_code,
  output logic [5:0]       done_bin
);

  localparam int SYNDROMES = 30;

  logic                 open;
  logic                 last_beat;
  logic [7:0]           beat_count;
  logic                 code;
  logic [5:0]           bin;
  logic [29:0][9:0]     accumulator;
  logic [29:0][9:0]     horner;
  logic                 take;
  logic                 start;
  logic                 extend;

  // Hold back a new codeword under hold, and the closing beat while the solver is busy
  assign beat_ready = !(hold && (beat_first || !open)) && !(open && last_beat && !solver_ready);

  assign take = beat_valid && beat_ready;
  assign start = take && beat_first;
  assign extend = take && !beat_first && open;

  // Four Horner steps per beat, highest degree first
  for (genvar j = 0; j < SYNDROMES; j++) begin : g_horner
    localparam symbol_t POWER_1 = gf_pow(j);
    localparam symbol_t POWER_2 = gf_pow(2 * j);
    localparam symbol_t POWER_3 = gf_pow(3 * j);
    localparam symbol_t POWER_4 = gf_pow(4 * j);
    logic [9:0] previous;

    assign previous = accumulator[j] & {10{!beat_first}};
    assign horner[j] = gf_mul(POWER_4, previous)
                     ^ gf_mul(POWER_3, beat_data[39:30])
                     ^ gf_mul(POWER_2, beat_data[29:20])
                     ^ gf_mul(POWER_1, beat_data[19:10])
                     ^ beat_data[9:0];
  end

  // Frame the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      last_beat <= 1'b0;
      beat_count <= '0;
    end else if (start) begin
      open <= 1'b1;
      last_beat <= 1'b0;
      beat_count <= 8'd1;
    end else if (extend) begin
      open <= !last_beat;
      last_beat <= (beat_count == (code ? 8'd130 : 8'd134));
      beat_count <= beat_count + 8'd1;
    end
  end

  // Accumulate the open codeword
  always_ff @(posedge clk) begin
    if (start || extend) begin
      accumulator <= horner;
    end
    if (start) begin
      code <= beat_code;
      bin <= beat_bin;
    end
  end

  // Hand the closing beat's Horner result straight to the solver
  assign busy = open;
  assign done = extend && last_beat;
  assign syndromes = horner;
  assign done_code = code;
  assign done_bin = bin;

endmodule

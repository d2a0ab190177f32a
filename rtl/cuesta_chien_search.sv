// Chien search over four positions a cycle

module cuesta_chien_search
  import cuesta_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             locator_valid,
  output logic             locator_take,
  input  logic [15:0][9:0] locator,
  input  logic [4:0]       locator_length,
  input  logic             locator_code,
  input  logic [5:0]       locator_bin,
  output logic             busy,
  output logic             flags_valid,
  output logic [3:0]       flags,
  output logic             flags_last,
  output logic [4:0]       flags_length,
  output logic             flags_code,
  output logic [5:0]       flags_bin
);

  localparam int COEFFICIENTS = 16;
  localparam int POSITIONS = 4;

  logic                 searching;
  logic                 starting;
  logic                 last_group;
  logic [7:0]           group;
  logic [4:0]           length;
  logic                 code;
  logic [5:0]           bin;
  logic [9:0]           constant_term;
  logic [15:1][9:0]     terms;
  logic [9:0]           evaluated_constant;
  logic [15:1][9:0]     evaluated_terms;
  logic [15:1][9:0]     terms_next;
  logic [3:0]           roots;

  // Take a locator after the last group, or at once when the search is idle
  assign locator_take = locator_valid && advance && (!searching || last_group);
  assign starting = locator_take && !searching;

  // An idle search evaluates the first group straight from the solver to save a cycle of latency. The
  // select is the searching flop alone, because it fans out to every term.
  assign evaluated_constant = searching ? constant_term : locator[0];
  assign evaluated_terms = searching ? terms : locator[15:1];

  // Evaluate lambda at alpha^-(4g+s)
  for (genvar s = 0; s < POSITIONS; s++) begin : g_position
    logic [15:1][9:0] scaled;
    logic [9:0]       value;

    for (genvar j = 1; j < COEFFICIENTS; j++) begin : g_term
      localparam symbol_t FACTOR = gf_pow(-j * s);

      assign scaled[j] = gf_mul(FACTOR, evaluated_terms[j]);
    end

    always_comb begin
      value = evaluated_constant;
      for (int j = 1; j < COEFFICIENTS; j++) begin
        value = value ^ scaled[j];
      end
    end

    assign roots[s] = (value == '0);
  end

  // Move every term four positions on
  for (genvar j = 1; j < COEFFICIENTS; j++) begin : g_term
    localparam symbol_t FACTOR = gf_pow(-4 * j);

    assign terms_next[j] = gf_mul(FACTOR, evaluated_terms[j]);
  end

  // Count the groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      last_group <= 1'b0;
      group <= '0;
    end else if (advance) begin
      if (starting) begin
        searching <= 1'b1;
        last_group <= 1'b0;
        group <= 8'd1;
      end else if (locator_take) begin
        searching <= 1'b1;
        last_group <= 1'b0;
        group <= '0;
      end else if (searching) begin
        searching <= !last_group;
        last_group <= (group == (code ? 8'd130 : 8'd134));
        group <= group + 8'd1;
      end
    end
  end

  // Load or step the terms
  always_ff @(posedge clk) begin
    if (advance) begin
      if (locator_take) begin
        constant_term <= locator[0];
        length <= locator_length;
        code <= locator_code;
        bin <= locator_bin;
      end
      if (locator_take && !starting) begin
        terms <= locator[15:1];
      end else if (starting || searching) begin
        terms <= terms_next;
      end
    end
  end

  // Register the root flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
      flags_last <= 1'b0;
    end else if (advance) begin
      flags_valid <= searching || starting;
      flags_last <= searching && last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      flags <= roots;
      if (searching && last_group) begin
        flags_length <= length;
        flags_code <= code;
        flags_bin <= bin;
      end
    end
  end

  assign busy = searching;

endmodule

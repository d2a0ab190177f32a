// Inversionless Berlekamp-Massey solver

module cuesta_key_solver
  import cuesta_gf_pkg::*;
#(
  parameter int MULTIPLIERS = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [29:0][9:0] syndromes,
  input  logic             load_code,
  input  logic [5:0]       load_bin,
  output logic             ready,
  output logic             result_valid,
  input  logic             result_take,
  output logic [15:0][9:0] locator,
  output logic [4:0]       locator_length,
  output logic             result_code,
  output logic [5:0]       result_bin
);

  // A count of 48 or more builds the one-cycle step and any smaller count the two-cycle step on 24
  // multipliers. Counts outside 24 to 48 are clamped rather than rejected, because the RTL carries no
  // elaboration checks.
  localparam bit SINGLE_CYCLE = (MULTIPLIERS >= 48);

  localparam int COEFFICIENTS = 16;

  logic                 running;
  logic                 finished;
  logic [4:0]           step;
  logic [4:0]           length;
  logic                 code;
  logic [5:0]           bin;
  logic [15:0][9:0]     lambda;
  logic [14:0][9:0]     correction;
  logic [9:0]           gamma;
  logic [15:0][9:0]     window;
  logic [26:0][9:0]     pending;
  logic [15:0][9:0]     lambda_next;
  logic [9:0]           discrepancy;
  logic                 step_done;
  logic                 last_step;
  logic                 lengthen;
  logic                 first_nonzero;
  logic                 second_nonzero;

  // Fold steps 0 and 1 into the load, as they need no multiplier
  assign first_nonzero = |syndromes[0];
  assign second_nonzero = |syndromes[1];

  // Step on 48 multipliers
  if (SINGLE_CYCLE) begin : g_single_cycle
    logic [15:0][9:0] discrepancy_terms;

    always_comb begin
      discrepancy = '0;
      for (int i = 0; i < COEFFICIENTS; i++) begin
        discrepancy_terms[i] = gf_mul(lambda[i], window[i]);
        discrepancy = discrepancy ^ discrepancy_terms[i];
      end
    end

    always_comb begin
      lambda_next[0] = gf_mul(gamma, lambda[0]);
      for (int i = 1; i < COEFFICIENTS; i++) begin
        lambda_next[i] = gf_mul(gamma, lambda[i]) ^ gf_mul(discrepancy, correction[i - 1]);
      end
    end

    assign step_done = running;
    assign lengthen = (discrepancy != '0) && ({length, 1'b0} <= {1'b0, step});

  // Step on 24 multipliers over two cycles
  end else begin : g_two_cycle
    logic [15:0][9:0] shared_late;
    logic [15:0][9:0] shared_early;
    logic [15:0][9:0] shared_product;
    logic [7:0][9:0]  scale_input;
    logic [7:0][9:0]  scaled;
    logic [7:0][9:0]  scaled_low;
    logic [9:0]       discrepancy_sum;
    logic [9:0]       discrepancy_held;
    logic             length_ok;
    logic             commit;
    logic             half;
    (* keep *) logic [15:0] half_select;

    // Share the 16 multipliers between the discrepancy and the correction term
    always_comb begin
      shared_late[0] = lambda[0];
      shared_early[0] = window[0];
      for (int i = 1; i < COEFFICIENTS; i++) begin
        shared_late[i] = half_select[i] ? discrepancy_held : lambda[i];
        shared_early[i] = half_select[i] ? correction[i - 1] : window[i];
      end
      for (int i = 0; i < COEFFICIENTS; i++) begin
        shared_product[i] = gf_mul(shared_late[i], shared_early[i]);
      end
    end

    always_comb begin
      discrepancy_sum = '0;
      for (int i = 0; i < COEFFICIENTS; i++) begin
        discrepancy_sum = discrepancy_sum ^ shared_product[i];
      end
    end

    // Scale the low half of lambda first, then the high half
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        scale_input[k] = half_select[k] ? lambda[k + 8] : lambda[k];
        scaled[k] = gf_mul(gamma, scale_input[k]);
      end
    end

    always_comb begin
      lambda_next[0] = scaled_low[0];
      for (int i = 1; i < 8; i++) begin
        lambda_next[i] = scaled_low[i] ^ shared_product[i];
      end
      for (int i = 8; i < COEFFICIENTS; i++) begin
        lambda_next[i] = scaled[i - 8] ^ shared_product[i];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (load) begin
        half <= 1'b0;
      end else if (running) begin
        half <= !half;
      end
    end

    // Keep a copy of the half flag for each coefficient
    // The flag selects 380 operand bits, which put 2 ns of buffer tree ahead of the multipliers. Each copy drives
    // one coefficient's selects, and keep stops synthesis from merging the copies back into one flop.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_select <= '0;
      end else if (load) begin
        half_select <= '0;
      end else if (running) begin
        half_select <= ~half_select;
      end
    end

    // Register the commit and the length comparison in the first half
    // The commit fans out to every coefficient register, so it must leave a flop with no logic behind it. The
    // discrepancy is tested in the second half, from its register, to keep the XOR tree off that path.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        commit <= 1'b0;
      end else begin
        commit <= running && !half;
      end
    end

    always_ff @(posedge clk) begin
      if (running && !half) begin
        discrepancy_held <= discrepancy_sum;
        length_ok <= ({length, 1'b0} <= {1'b0, step});
        scaled_low <= scaled;
      end
    end

    assign discrepancy = discrepancy_held;
    assign step_done = commit;
    assign lengthen = (discrepancy_held != '0) && length_ok;
  end
  assign last_step = (step == (code ? 5'd13 : 5'd29));

  // Sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      step <= '0;
      length <= '0;
    end else if (load) begin
      running <= 1'b1;
      finished <= 1'b0;
      step <= 5'd2;
      if (first_nonzero) begin
        length <= 5'd1;
      end else if (second_nonzero) begin
        length <= 5'd2;
      end else begin
        length <= 5'd0;
      end
    end else if (step_done) begin
      running <= !last_step;
      finished <= last_step;
      step <= step + 5'd1;
      if (lengthen) begin
        length <= step + 5'd1 - length;
      end
    end else if (result_take) begin
      finished <= 1'b0;
    end
  end

  // Load the polynomials after step 1
  always_ff @(posedge clk) begin
    if (load) begin
      lambda <= '0;
      correction <= '0;
      if (first_nonzero) begin
        lambda[0] <= syndromes[0];
        lambda[1] <= syndromes[1];
        correction[1] <= 10'd1;
        gamma <= syndromes[0];
      end else if (second_nonzero) begin
        lambda[0] <= 10'd1;
        lambda[2] <= syndromes[1];
        correction[0] <= 10'd1;
        gamma <= syndromes[1];
      end else begin
        lambda[0] <= 10'd1;
        correction[2] <= 10'd1;
        gamma <= 10'd1;
      end
      window <= '0;
      window[0] <= syndromes[2];
      window[1] <= syndromes[1];
      window[2] <= syndromes[0];
      pending <= syndromes[29:3];
      code <= load_code;
      bin <= load_bin;
    end else if (step_done) begin
      lambda <= lambda_next;
      if (lengthen) begin
        correction <= lambda[14:0];
        gamma <= discrepancy;
      end else begin
        correction <= {correction[13:0], 10'd0};
      end
      window <= {window[14:0], pending[0]};
      pending <= {10'd0, pending[26:1]};
    end
  end

  assign ready = !running && !finished;
  assign result_valid = finished;
  assign locator = lambda;
  assign locator_length = length;
  assign result_code = code;
  assign result_bin = bin;

endmodule

// Burst tracker and update sequencer

module cuesta_burst_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flags_valid,
  input  logic [3:0] flags,
  input  logic       flags_last,
  input  logic [4:0] flags_length,
  input  logic       flags_code,
  input  logic [5:0] flags_bin,
  output logic       advance,
  output logic       busy,
  output logic       upd_valid,
  input  logic       upd_ready,
  output logic [5:0] upd_bin,
  output logic [4:0] upd_counter,
  output logic       upd_last
);

  localparam int RUNS = 15;

  logic [3:0]            open_run;
  logic [4:0]            root_count;
  logic [3:0]            run_count;
  logic [14:0][3:0]      runs;
  logic [14:0][3:0]      runs_next;
  logic [3:0]            run_count_next;
  logic [4:0]            root_count_next;
  logic [2:0]            lead;
  logic [2:0]            middle;
  logic [2:0]            trail;
  logic                  seen_zero;
  logic                  all_ones;
  logic [3:0]            first_length;
  logic [3:0]            open_next;
  logic                  first_closes;
  logic                  second_closes;
  logic                  tail_closes;
  logic [3:0]            first_slot;
  logic [3:0]            second_slot;
  logic [3:0]            tail_slot;
  logic [2:0]            flag_count;
  logic                  uncorrectable;
  logic [4:0]            head_counter;
  logic                  group_taken;
  logic                  codeword_end;
  logic [14:0][3:0]      queue;
  logic [3:0]            remaining;
  logic                  accept;

  // Split the group into leading, inner and trailing runs
  always_comb begin
    lead = '0;
    middle = '0;
    trail = '0;
    seen_zero = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (flags[s]) begin
        if (seen_zero) begin
          trail = trail + 3'd1;
        end else begin
          lead = lead + 3'd1;
        end
      end else begin
        if (trail != '0) begin
          middle = trail;
        end
        seen_zero = 1'b1;
        trail = '0;
      end
    end
  end

  assign flag_count = 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  assign all_ones = (flags == 4'b1111);
  assign first_length = open_run + 4'(lead);
  assign first_closes = !all_ones && (first_length != '0);
  assign second_closes = (middle != '0);
  assign open_next = all_ones ? first_length : 4'(trail);
  assign tail_closes = flags_last && (open_next != '0);

  // Append the closed runs in the order met
  assign first_slot = run_count;
  assign second_slot = run_count + 4'(first_closes);
  assign tail_slot = second_slot + 4'(second_closes);

  always_comb begin
    for (int e = 0; e < RUNS; e++) begin
      if (tail_closes && (tail_slot == 4'(e))) begin
        runs_next[e] = open_next;
      end else if (second_closes && (second_slot == 4'(e))) begin
        runs_next[e] = 4'(middle);
      end else if (first_closes && (first_slot == 4'(e))) begin
        runs_next[e] = first_length;
      end else begin
        runs_next[e] = runs[e];
      end
    end
  end

  assign run_count_next = tail_slot + 4'(tail_closes);
  assign root_count_next = root_count + 5'(flag_count);

  // Judge the codeword at its last group
  // Lambda has at most 15 roots, so a length above 15 never matches the count and only the
  // RS(528,514) bound of 7 needs its own test.
  assign uncorrectable = (root_count_next != flags_length) || (flags_code && (flags_length > 5'd7));
  assign head_counter = uncorrectable ? 5'd16 : flags_length;

  // Stall the search while the previous codeword still drains
  assign advance = !(flags_valid && flags_last && upd_valid);
  assign group_taken = flags_valid && advance;
  assign codeword_end = group_taken && flags_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_run <= '0;
      root_count <= '0;
      run_count <= '0;
    end else if (codeword_end) begin
      open_run <= '0;
      root_count <= '0;
      run_count <= '0;
    end else if (group_taken) begin
      open_run <= open_next;
      root_count <= root_count_next;
      run_count <= run_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (group_taken) begin
      runs <= runs_next;
    end
  end

  // Issue the head update, then one update per run
  assign accept = upd_valid && upd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_bin <= '0;
      upd_counter <= '0;
      upd_last <= 1'b0;
      remaining <= '0;
    end else if (codeword_end) begin
      upd_valid <= 1'b1;
      upd_bin <= flags_bin;
      upd_counter <= head_counter;
      upd_last <= uncorrectable || (run_count_next == '0);
      remaining <= uncorrectable ? 4'd0 : run_count_next;
    end else if (accept && upd_last) begin
      upd_valid <= 1'b0;
    end else if (accept) begin
      upd_counter <= {1'b1, queue[0]};
      upd_last <= (remaining == 4'd1);
      remaining <= remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_end) begin
      queue <= runs_next;
    end else if (accept) begin
      queue <= {4'd0, queue[14:1]};
    end
  end

  assign busy = upd_valid;

endmodule

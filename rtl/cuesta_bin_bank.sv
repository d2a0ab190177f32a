// Bin bank read-change-write pipeline

module cuesta_bin_bank
  import cuesta_bin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  bin_op_t     slot_op,
  input  logic [7:0]  slot_word,
  input  logic        slot_last,
  input  logic [31:0] preload_data,
  output logic        busy,
  output logic        last_written,
  output logic [31:0] write_value
);

  // Port pins, loaded from flops with no reset
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic [31:0] read_data;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  // Operation state per stage
  logic        s0_valid;
  bin_op_t     s0_op;
  logic        s0_last;
  logic [2:0]  s0_match;
  logic        s1_valid;
  bin_op_t     s1_op;
  logic        s1_last;
  logic [2:0]  s1_match;
  logic [7:0]  s1_word;
  logic        s2_valid;
  bin_op_t     s2_op;
  logic        s2_last;
  logic        s2_match_newest;
  logic        s2_forward_hit;
  logic [7:0]  s2_word;
  logic        s3_valid;
  logic        s3_last;

  // Read capture and forwarded values
  logic [31:0] read_capture_q;
  logic [31:0] written_q;
  logic [31:0] s2_forward_q;

  logic [2:0]  slot_match;
  logic        slot_reads;
  logic [31:0] base_value;
  logic [31:0] newest_bumped;
  logic [31:0] forward_bumped;
  logic [31:0] capture_bumped;
  logic [31:0] bumped_value;
  logic [31:0] next_value;

  // Compare with the three operations ahead
  // Bit 0 is the operation just ahead. The operation in stage 2 writes at the edge where this one would read, so
  // the read is dropped and its value comes from the forwarding path instead.
  assign slot_match[0] = s0_valid && (read_address_q == slot_word);
  assign slot_match[1] = s1_valid && (s1_word == slot_word);
  assign slot_match[2] = s2_valid && (s2_word == slot_word);
  assign slot_reads = (slot_op == BIN_UPDATE) || (slot_op == BIN_READ);

  // Load the port A pins
  always_ff @(posedge clk) begin
    read_enable_q <= slot_valid && slot_reads && !slot_match[2];
    read_address_q <= slot_word;
  end

  // Track operations through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_op <= BIN_UPDATE;
      s0_last <= 1'b0;
      s0_match <= 3'b000;
      s1_valid <= 1'b0;
      s1_op <= BIN_UPDATE;
      s1_last <= 1'b0;
      s1_match <= 3'b000;
      s2_valid <= 1'b0;
      s2_op <= BIN_UPDATE;
      s2_last <= 1'b0;
      s2_match_newest <= 1'b0;
      s2_forward_hit <= 1'b0;
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s0_valid <= slot_valid;
      s0_op <= slot_op;
      s0_last <= slot_valid && slot_last;
      s0_match <= slot_valid ? slot_match : 3'b000;
      s1_valid <= s0_valid;
      s1_op <= s0_op;
      s1_last <= s0_last;
      s1_match <= s0_match;
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_last <= s1_last;
      s2_match_newest <= s1_match[0];
      s2_forward_hit <= s1_match[1] || s1_match[2];
      s3_valid <= s2_valid;
      s3_last <= s2_last;
    end
  end

  // Carry the word address and pick the older forwarded value a cycle early
  // The operations two and three ahead have their values in the port B flops and the last written value during
  // stage 1, so only the operation just ahead is left for the stage 2 select.
  always_ff @(posedge clk) begin
    s1_word <= read_address_q;
    s2_word <= s1_word;
    s2_forward_q <= s1_match[1] ? write_data_q : written_q;
  end

  cuesta_sram_2p u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q)
  );

  // Capture the read data next to the pins
  always_ff @(posedge clk) begin
    read_capture_q <= read_data;
  end

  // Add one, or hold at all ones
  // A prefix AND in five levels (Sklansky) finds the run of ones that the carry flips.
  function automatic logic [31:0] bump(input logic [31:0] value);
    logic [5:0][31:0] ones_below;
    ones_below[0] = value;
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i[level - 1]) begin
          ones_below[level][i] = ones_below[level - 1][i] & ones_below[level - 1][((i >> (level - 1)) << (level - 1)) - 1];
        end else begin
          ones_below[level][i] = ones_below[level - 1][i];
        end
      end
    end
    bump = ones_below[5][31] ? value : value ^ {ones_below[5][30:0], 1'b1};
  endfunction

  // Increment every candidate ahead of the select
  // This stage closes the one-cycle forwarding loop through the port B data flops. Each candidate comes straight
  // from a flop, so the increments start at the clock edge and the forwarding select only picks among results.
  assign newest_bumped = bump(write_data_q);
  assign forward_bumped = bump(s2_forward_q);
  assign capture_bumped = bump(read_capture_q);

  // Pick the newest value of the word
  assign base_value = s2_match_newest ? write_data_q
                    : s2_forward_hit ? s2_forward_q
                    : read_capture_q;
  assign bumped_value = s2_match_newest ? newest_bumped
                      : s2_forward_hit ? forward_bumped
                      : capture_bumped;

  // Change the value
  always_comb begin
    case (s2_op)
      BIN_UPDATE: next_value = bumped_value;
      BIN_READ: next_value = base_value;
      BIN_PRELOAD: next_value = preload_data;
      default: next_value = 32'd0;
    endcase
  end

  // Load the port B pins and keep the last written value
  always_ff @(posedge clk) begin
    write_enable_q <= s2_valid;
    write_address_q <= s2_word;
    write_data_q <= next_value;
    written_q <= write_data_q;
  end

  assign busy = s0_valid || s1_valid || s2_valid || s3_valid;
  assign last_written = s3_valid && s3_last;
  assign write_value = write_data_q;

endmodule

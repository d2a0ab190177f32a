// Bin engine

module cuesta_bin_engine
  import cuesta_bin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [5:0]  upd_bin,
  input  logic [4:0]  upd_counter,
  input  logic        upd_last,
  output logic        hold,
  input  logic        idle,
  output logic        core_ready,
  input  logic        op_req_toggle,
  input  logic        op_write,
  input  logic [5:0]  op_bin,
  input  logic [4:0]  op_counter,
  input  logic [31:0] op_wdata,
  output logic        op_ack_toggle,
  output logic [31:0] op_rdata,
  input  logic        clear_req_toggle,
  output logic        clear_ack_toggle,
  output logic [31:0] cw_count_gray
);

  localparam int BANKS = 8;

  typedef enum logic [1:0] {
    CLEAR_IDLE = 2'd0,
    CLEAR_HOLD = 2'd1,
    CLEAR_ZERO = 2'd2
  } clear_state_t;

  // Request handshakes from hclk
  logic         op_req_seen;
  logic         op_taken;
  logic         op_pending;
  logic         clear_req_seen;
  logic         clear_pending;

  // Bus operation in the core
  logic         bus_grant;
  logic         bus_write;
  logic [2:0]   bus_bank;
  logic [7:0]   bus_word;
  logic [31:0]  bus_data;
  logic [3:0]   bus_stage;

  // Clear sequence
  clear_state_t clear_state;
  clear_state_t clear_state_next;
  logic [1:0]   hold_age;
  logic [7:0]   zero_word;
  logic         zeroing;
  logic         drained;
  logic         zero_start;
  logic         zero_end;
  logic         grant_next;

  // Codeword counter
  logic [31:0]  cw_count;
  logic [31:0]  cw_count_next;
  logic         cw_increment;

  // Bank slot
  logic               update_take;
  logic [7:0]         update_word;
  bin_op_t            slot_op;
  logic [7:0]         slot_word;
  logic               slot_last;
  logic [BANKS-1:0]   slot_valid;
  logic [BANKS-1:0]   bank_busy;
  logic [BANKS-1:0]   bank_last_written;
  logic [31:0]        bank_write_value [BANKS];

  cuesta_sync #(.STAGES(2)) u_op_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (op_req_toggle),
    .q     (op_req_seen)
  );

  cuesta_sync #(.STAGES(2)) u_clear_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_req_toggle),
    .q     (clear_req_seen)
  );

  assign op_pending = op_req_seen ^ op_taken;
  assign clear_pending = clear_req_seen ^ clear_ack_toggle;

  // Decide the clear sequence
  // The decoder idle flag is trusted only after hold has been out for two cycles, because a first beat taken at
  // the edge that raised hold shows in idle a cycle late.
  assign zeroing = (clear_state == CLEAR_ZERO);
  assign drained = idle && !upd_valid && !(|bank_busy) && !op_pending && !bus_grant && !(|bus_stage);
  assign zero_start = (clear_state == CLEAR_HOLD) && hold_age[1] && drained;
  assign zero_end = zeroing && (zero_word == 8'hff);

  always_comb begin
    clear_state_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_pending) begin
          clear_state_next = CLEAR_HOLD;
        end
      end
      CLEAR_HOLD: begin
        if (zero_start) begin
          clear_state_next = CLEAR_ZERO;
        end
      end
      default: begin
        if (zero_end) begin
          clear_state_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  // Give a bus operation the next slot unless zeroing takes it
  assign grant_next = op_pending && (clear_state_next != CLEAR_ZERO);

  // Run the clear sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      hold_age <= 2'd0;
      zero_word <= 8'd0;
      hold <= 1'b0;
      core_ready <= 1'b0;
      clear_ack_toggle <= 1'b0;
      upd_ready <= 1'b0;
    end else begin
      clear_state <= clear_state_next;
      upd_ready <= (clear_state_next != CLEAR_ZERO) && !grant_next;

      if (clear_state == CLEAR_HOLD && !hold_age[1]) begin
        hold_age <= hold_age + 2'd1;
      end else if (clear_state != CLEAR_HOLD) begin
        hold_age <= 2'd0;
      end

      if (zeroing) begin
        zero_word <= zero_word + 8'd1;
      end else begin
        zero_word <= 8'd0;
      end

      if (clear_state == CLEAR_IDLE && clear_pending) begin
        hold <= 1'b1;
      end else if (zero_end) begin
        hold <= 1'b0;
      end

      if (zero_end) begin
        clear_ack_toggle <= ~clear_ack_toggle;
        core_ready <= 1'b1;
      end
    end
  end

  // Take a bus operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_taken <= 1'b0;
      bus_grant <= 1'b0;
      bus_write <= 1'b0;
      bus_bank <= 3'd0;
      bus_word <= 8'd0;
      bus_stage <= 4'd0;
      op_ack_toggle <= 1'b0;
      op_rdata <= 32'd0;
    end else begin
      bus_grant <= grant_next;
      bus_stage <= {bus_stage[2:0], bus_grant};

      if (grant_next) begin
        op_taken <= ~op_taken;
        bus_write <= op_write;
        bus_bank <= op_bin[5:3];
        bus_word <= {op_bin[2:0], op_counter};
      end

      // Return the value once it sits in the port B flops
      if (bus_stage[3]) begin
        op_rdata <= bank_write_value[bus_bank];
        op_ack_toggle <= ~op_ack_toggle;
      end
    end
  end

  // Hold the preload value for the whole operation
  always_ff @(posedge clk) begin
    if (grant_next) begin
      bus_data <= op_wdata;
    end
  end

  // Select the operation for the bank slot
  assign update_take = upd_valid && upd_ready;
  assign update_word = {upd_bin[2:0], upd_counter};

  always_comb begin
    if (zeroing) begin
      slot_op = BIN_CLEAR;
      slot_word = zero_word;
      slot_last = 1'b0;
    end else if (bus_grant && bus_write) begin
      slot_op = BIN_PRELOAD;
      slot_word = bus_word;
      slot_last = 1'b0;
    end else if (bus_grant) begin
      slot_op = BIN_READ;
      slot_word = bus_word;
      slot_last = 1'b0;
    end else begin
      slot_op = BIN_UPDATE;
      slot_word = update_word;
      slot_last = upd_last;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign slot_valid[b] = zeroing
                         || (bus_grant && bus_bank == b)
                         || (update_take && upd_bin[5:3] == b);

    cuesta_bin_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .slot_valid  (slot_valid[b]),
      .slot_op     (slot_op),
      .slot_word   (slot_word),
      .slot_last   (slot_last),
      .preload_data (bus_data),
      .busy         (bank_busy[b]),
      .last_written (bank_last_written[b]),
      .write_value  (bank_write_value[b])
    );
  end

  // Count codewords as their last update is written
  assign cw_increment = |bank_last_written;
  assign cw_count_next = cw_count + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_count <= 32'd0;
      cw_count_gray <= 32'd0;
    end else if (zero_start) begin
      cw_count <= 32'd0;
      cw_count_gray <= 32'd0;
    end else if (cw_increment) begin
      cw_count <= cw_count_next;
      cw_count_gray <= cw_count_next ^ (cw_count_next >> 1);
    end
  end

endmodule

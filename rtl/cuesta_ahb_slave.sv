// AHB-Lite register and bin window slave

module cuesta_ahb_slave (
  input  logic        clk,
  input  logic        bus_rst_n,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        mode_select,
  output logic        code_select,
  input  logic        core_source,
  output logic        op_req_toggle,
  output logic        op_write,
  output logic [5:0]  op_bin,
  output logic [4:0]  op_counter,
  output logic [31:0] op_wdata,
  input  logic        op_ack_toggle,
  input  logic [31:0] op_rdata,
  output logic        clear_req_toggle,
  input  logic        clear_ack_toggle,
  input  logic [31:0] cw_count_gray
);

  localparam logic [2:0] REG_MODE = 3'd0;
  localparam logic [2:0] REG_CODE = 3'd1;
  localparam logic [2:0] REG_CLEAR = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_CODEWORDS = 3'd4;

  typedef enum logic [1:0] {
    BUS_IDLE     = 2'd0,
    BUS_ERROR    = 2'd1,
    BUS_BIN_DATA = 2'd2,
    BUS_BIN_WAIT = 2'd3
  } bus_state_t;

  // Bus state
  bus_state_t  bus_state;
  logic        reg_write_q;
  logic [2:0]  reg_index_q;
  logic        bin_write_q;
  logic [10:0] bin_address_q;

  // Core-side state in hclk
  logic        mode_q;
  logic        code_q;
  logic        op_ack_seen;
  logic        clear_ack_seen;
  logic        source_seen;
  logic [31:0] cw_gray_seen;
  logic [31:0] cw_binary;
  logic [31:0] cw_binary_q;

  // Address phase decode
  logic        transfer;
  logic        word_access;
  logic        bin_hit;
  logic [2:0]  reg_index;
  logic        reg_hit;
  logic        status_read;
  logic        access_error;

  // Views with the write in its data phase applied
  logic        mode_view;
  logic        code_view;
  logic        clear_write;
  logic        clearing_view;
  logic [31:0] reg_read_value;

  logic        op_outstanding;
  logic        clear_pending;
  logic        op_launch;

  // Synchronize the core-side signals
  cuesta_sync #(.STAGES(2)) u_op_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (op_ack_toggle),
    .q     (op_ack_seen)
  );

  cuesta_sync #(.STAGES(2)) u_clear_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (clear_ack_toggle),
    .q     (clear_ack_seen)
  );

  cuesta_sync #(.STAGES(2)) u_source_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_source),
    .q     (source_seen)
  );

  for (genvar i = 0; i < 32; i++) begin : g_cw_sync
    cuesta_sync #(.STAGES(2)) u_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (cw_count_gray[i]),
      .q     (cw_gray_seen[i])
    );
  end

  // Convert the codeword count to binary
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cw_binary[i] = ^(cw_gray_seen >> i);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cw_binary_q <= 32'd0;
    end else begin
      cw_binary_q <= cw_binary;
    end
  end

  assign op_outstanding = op_req_toggle ^ op_ack_seen;
  assign clear_pending = clear_req_toggle ^ clear_ack_seen;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign bin_hit = ahb_haddr[13];
  assign reg_index = ahb_haddr[4:2];
  assign reg_hit = !ahb_haddr[13] && (ahb_haddr[12:5] == 8'd0) && (reg_index <= REG_CODEWORDS);
  assign status_read = reg_hit && (reg_index == REG_STATUS) && !ahb_hwrite;

  // Apply a register write that completes at this edge
  assign mode_view = (reg_write_q && reg_index_q == REG_MODE) ? ahb_hwdata[0] : mode_q;
  assign code_view = (reg_write_q && reg_index_q == REG_CODE) ? ahb_hwdata[0] : code_q;
  assign clear_write = reg_write_q && (reg_index_q == REG_CLEAR) && ahb_hwdata[0];
  assign clearing_view = clear_pending || clear_write;

  // Refuse what the slave cannot serve
  // Only STATUS can be read while the core is in reset, and the bins are closed while a clear is pending.
  assign access_error = !word_access
                     || !(reg_hit || bin_hit)
                     || (!core_rst_n && !status_read)
                     || (bin_hit && clearing_view);

  always_comb begin
    case (reg_index)
      REG_MODE: reg_read_value = {31'd0, mode_view};
      REG_CODE: reg_read_value = {31'd0, code_view};
      REG_CLEAR: reg_read_value = {31'd0, clearing_view};
      REG_STATUS: reg_read_value = {29'd0, source_seen, clearing_view, !core_rst_n};
      default: reg_read_value = clearing_view ? 32'd0 : cw_binary_q;
    endcase
  end

  // Pass a bin operation once the previous one has been acknowledged
  assign op_launch = (bus_state == BUS_BIN_DATA) && core_rst_n && !op_outstanding;

  // Run the bus
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_state <= BUS_IDLE;
      reg_write_q <= 1'b0;
      reg_index_q <= 3'd0;
      bin_write_q <= 1'b0;
      bin_address_q <= 11'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      case (bus_state)
        BUS_ERROR: begin
          bus_state <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
        end
        BUS_BIN_DATA: begin
          if (!core_rst_n) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (op_launch) begin
            bus_state <= BUS_BIN_WAIT;
          end
        end
        BUS_BIN_WAIT: begin
          if (!core_rst_n) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!op_outstanding) begin
            bus_state <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= bin_write_q ? 32'd0 : op_rdata;
          end
        end
        default: begin
          reg_write_q <= 1'b0;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= 32'd0;
          if (transfer) begin
            if (access_error) begin
              bus_state <= BUS_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (bin_hit) begin
              bus_state <= BUS_BIN_DATA;
              ahb_hreadyout <= 1'b0;
              bin_write_q <= ahb_hwrite;
              bin_address_q <= ahb_haddr[12:2];
            end else if (ahb_hwrite) begin
              reg_write_q <= 1'b1;
              reg_index_q <= reg_index;
            end else begin
              ahb_hrdata <= reg_read_value;
            end
          end
        end
      endcase
    end
  end

  // Write the registers at the end of their data phase
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode_q <= 1'b0;
      code_q <= 1'b0;
      clear_req_toggle <= 1'b1;
    end else if (reg_write_q) begin
      case (reg_index_q)
        REG_MODE: mode_q <= ahb_hwdata[0];
        REG_CODE: code_q <= ahb_hwdata[0];
        REG_CLEAR: begin
          if (ahb_hwdata[0] && !clear_pending) begin
            clear_req_toggle <= ~clear_req_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the operation fields stable until the acknowledge returns
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_req_toggle <= 1'b0;
      op_write <= 1'b0;
      op_bin <= 6'd0;
      op_counter <= 5'd0;
      op_wdata <= 32'd0;
    end else if (op_launch) begin
      op_req_toggle <= ~op_req_toggle;
      op_write <= bin_write_q;
      op_bin <= bin_address_q[10:5];
      op_counter <= bin_address_q[4:0];
      op_wdata <= ahb_hwdata;
    end
  end

  assign mode_select = mode_q;
  assign code_select = code_q;

endmodule

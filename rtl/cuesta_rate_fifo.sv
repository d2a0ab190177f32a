// Rate FIFO

module cuesta_rate_fifo (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [39:0] sym_data,
  input  logic [7:0]  sym_phase,
  input  logic        sym_first,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        code_select,
  input  logic        core_ready,
  input  logic        clk,
  input  logic        rst_n,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [39:0] beat_data,
  output logic [7:0]  beat_phase,
  output logic        beat_first,
  output logic        beat_code
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 50;

  // Write side, fe_clk
  logic        code_fe;
  logic        ready_fe;
  logic        transfer;
  logic        input_valid;
  logic        input_code;
  logic        input_first;
  logic [7:0]  input_phase;
  logic [39:0] input_data;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_fe;
  logic [4:0]  read_pointer_fe;
  logic [4:0]  fill_next;
  logic        room_next;

  logic [WIDTH-1:0] storage [DEPTH];

  // Read side, core_clk
  logic [4:0]       write_gray_core;
  logic [4:0]       read_pointer;
  logic [4:0]       read_pointer_next;
  logic [4:0]       read_gray;
  logic             empty;
  logic             load;
  logic [WIDTH-1:0] beat_word;

  // Synchronize CODE and the core's ready
  cuesta_sync u_code_sync (
    .clk  (fe_clk),
    .rst_n(fe_rst_n),
    .d    (code_select),
    .q    (code_fe)
  );

  cuesta_sync u_ready_sync (
    .clk  (fe_clk),
    .rst_n(fe_rst_n),
    .d    (core_ready),
    .q    (ready_fe)
  );

  // Register the pins
  assign transfer = sym_valid && sym_ready;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      input_valid <= 1'b0;
      input_code  <= 1'b0;
    end else begin
      input_valid <= transfer;
      if (transfer && sym_first) begin
        input_code <= code_fe;
      end
    end
  end

  always_ff @(posedge fe_clk) begin
    input_first <= sym_first;
    input_phase <= sym_phase;
    input_data  <= sym_data;
  end

  // Write the registered beat
  assign write_pointer_next = write_pointer + {4'd0, input_valid};

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (input_valid) begin
      storage[write_pointer[3:0]] <= {input_code, input_first, input_phase, input_data};
    end
  end

  // Bring the read pointer into fe_clk
  for (genvar index = 0; index < 5; index++) begin : g_read_gray_sync
    cuesta_sync u_sync (
      .clk  (fe_clk),
      .rst_n(fe_rst_n),
      .d    (read_gray[index]),
      .q    (read_gray_fe[index])
    );
  end

  for (genvar index = 0; index < 5; index++) begin : g_read_binary
    assign read_pointer_fe[index] = ^read_gray_fe[4:index];
  end

  // Offer a beat only if it will find room
  // The fill counts the beat in the input register and the one taken at this edge. The beat offered next is
  // written two edges later, and reads seen late only leave extra room.
  assign fill_next = write_pointer_next - read_pointer_fe;
  assign room_next = transfer ? (fill_next < 5'd15) : (fill_next < 5'd16);

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= ready_fe && room_next;
    end
  end

  // Bring the write pointer into core_clk
  for (genvar index = 0; index < 5; index++) begin : g_write_gray_sync
    cuesta_sync u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[index]),
      .q    (write_gray_core[index])
    );
  end

  // Read into the output register
  assign empty = (read_gray == write_gray_core);
  assign load = !empty && (!beat_valid || beat_ready);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      beat_valid   <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      beat_valid   <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_word <= storage[read_pointer[3:0]];
    end
  end

  assign beat_code  = beat_word[49];
  assign beat_first = beat_word[48];
  assign beat_phase = beat_word[47:40];
  assign beat_data  = beat_word[39:0];

endmodule

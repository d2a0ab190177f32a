// Bin engine and AHB slave unit testbench

`timescale 1ns / 1ps

module bins_unit_tb;

  localparam logic [13:0] ADDR_MODE = 14'h0000;
  localparam logic [13:0] ADDR_CODE = 14'h0004;
  localparam logic [13:0] ADDR_CLEAR = 14'h0008;
  localparam logic [13:0] ADDR_STATUS = 14'h000c;
  localparam logic [13:0] ADDR_CODEWORDS = 14'h0010;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Clocks and resets
  logic hclk = 1'b0;
  logic core_clk_source = 1'b0;
  logic core_clk_enable = 1'b0;
  logic core_clk;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_pause = 1'b0;
  logic core_rst_n;
  logic hclk_core_rst_n;
  logic hclk_bus_rst_n;

  always #10.0 hclk = ~hclk;
  always #3.636 core_clk_source = ~core_clk_source;

  // Stop core_clk low while rst_n is low or a source change is simulated, as the core clock mux does
  always @(negedge core_clk_source) begin
    core_clk_enable <= rst_n && !core_pause;
  end

  assign core_clk = core_clk_source & core_clk_enable;

  cuesta_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  cuesta_reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (hclk_core_rst_n)
  );

  cuesta_reset_sync u_hclk_bus_reset (
    .clk       (hclk),
    .rst_n     (ahb_hresetn),
    .test_mode (1'b0),
    .rst_n_out (hclk_bus_rst_n)
  );

  // Units under test
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [5:0]  upd_bin = 6'd0;
  logic [4:0]  upd_counter = 5'd0;
  logic        upd_last = 1'b0;
  logic        hold;
  logic        idle = 1'b1;
  logic        core_ready;
  logic        op_req_toggle;
  logic        op_write;
  logic [5:0]  op_bin;
  logic [4:0]  op_counter;
  logic [31:0] op_wdata;
  logic        op_ack_toggle;
  logic [31:0] op_rdata;
  logic        clear_req_toggle;
  logic        clear_ack_toggle;
  logic [31:0] cw_count_gray;
  logic        mode_select;
  logic        code_select;
  logic        core_source = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  cuesta_bin_engine u_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_bin          (upd_bin),
    .upd_counter      (upd_counter),
    .upd_last         (upd_last),
    .hold             (hold),
    .idle             (idle),
    .core_ready       (core_ready),
    .op_req_toggle    (op_req_toggle),
    .op_write         (op_write),
    .op_bin           (op_bin),
    .op_counter       (op_counter),
    .op_wdata         (op_wdata),
    .op_ack_toggle    (op_ack_toggle),
    .op_rdata         (op_rdata),
    .clear_req_toggle (clear_req_toggle),
    .clear_ack_toggle (clear_ack_toggle),
    .cw_count_gray    (cw_count_gray)
  );

  cuesta_ahb_slave u_ahb (
    .clk              (hclk),
    .bus_rst_n        (hclk_bus_rst_n),
    .core_rst_n       (hclk_core_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .mode_select      (mode_select),
    .code_select      (code_select),
    .core_source      (core_source),
    .op_req_toggle    (op_req_toggle),
    .op_write         (op_write),
    .op_bin           (op_bin),
    .op_counter       (op_counter),
    .op_wdata         (op_wdata),
    .op_ack_toggle    (op_ack_toggle),
    .op_rdata         (op_rdata),
    .clear_req_toggle (clear_req_toggle),
    .clear_ack_toggle (clear_ack_toggle),
    .cw_count_gray    (cw_count_gray)
  );

  // Check counting
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string label);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %t: %s", $realtime, label);
    end
  endfunction

  // Bin model, kept in the order in which the bank slot takes operations
  logic [31:0] model [64][32];
  int unsigned cw_issued = 0;
  int unsigned zeroings = 0;
  int unsigned grants = 0;
  logic [31:0] grant_value = 32'd0;
  bit          zeroing_seen = 1'b0;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value);
    return (value == 32'hffff_ffff) ? value : value + 32'd1;
  endfunction

  // Decoder stand-in
  typedef struct packed {
    logic [5:0] bin;
    logic [4:0] counter;
    logic       last;
  } update_t;

  update_t     directed[$];
  update_t     open_codeword[$];
  bit          random_traffic = 1'b0;
  int unsigned offer_percent = 100;
  int unsigned random_bins = 64;
  int unsigned random_first_bin = 0;
  int unsigned max_updates = 16;
  int unsigned max_start_delay = 8;
  int unsigned start_delay = 0;
  bit          codeword_open = 1'b0;

  function automatic void add_random_codeword();
    int unsigned count;
    logic [5:0] bin;
    logic [4:0] counter;
    logic [4:0] previous [3];
    count = $urandom_range(max_updates, 1);
    bin = 6'(random_first_bin + $urandom_range(random_bins - 1, 0));
    for (int i = 0; i < 3; i++) begin
      previous[i] = 5'($urandom_range(31, 0));
    end
    for (int i = 0; i < int'(count); i++) begin
      // Repeat a recent counter often to exercise forwarding
      if ($urandom_range(99, 0) < 50) begin
        counter = previous[$urandom_range(2, 0)];
      end else begin
        counter = 5'($urandom_range(31, 0));
      end
      previous[2] = previous[1];
      previous[1] = previous[0];
      previous[0] = counter;
      open_codeword.push_back('{bin: bin, counter: counter, last: (i == int'(count) - 1)});
    end
  endfunction

  function automatic void apply_bus_grant();
    logic [5:0] bin;
    logic [4:0] counter;
    bin = {u_engine.bus_bank, u_engine.bus_word[7:5]};
    counter = u_engine.bus_word[4:0];
    grants++;
    if (u_engine.bus_write) begin
      model[bin][counter] = u_engine.bus_data;
      grant_value = u_engine.bus_data;
    end else begin
      grant_value = model[bin][counter];
    end
  endfunction

  // Drive updates and follow every slot of the bank pipeline in the model
  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_codeword.delete();
      directed.delete();
      codeword_open = 1'b0;
      upd_valid = 1'b0;
      upd_last = 1'b0;
      idle = 1'b1;
      zeroing_seen = 1'b0;
    end else begin
      if (u_engine.zeroing && !zeroing_seen) begin
        for (int b = 0; b < 64; b++) begin
          for (int c = 0; c < 32; c++) begin
            model[b][c] = 32'd0;
          end
        end
        cw_issued = 0;
        zeroings++;
        check(!upd_valid && !codeword_open, "no codeword open when zeroing starts");
      end
      zeroing_seen = u_engine.zeroing;

      if (u_engine.bus_grant) begin
        check(!upd_ready, "upd_ready low in a bus operation slot");
        apply_bus_grant();
      end

      // Open the next codeword unless hold is up
      if (!codeword_open && !hold) begin
        if (directed.size() > 0) begin
          while (directed.size() > 0) begin
            update_t update;
            update = directed.pop_front();
            open_codeword.push_back(update);
            if (update.last) begin
              break;
            end
          end
          codeword_open = 1'b1;
          start_delay = 0;
        end else if (random_traffic) begin
          add_random_codeword();
          codeword_open = 1'b1;
          start_delay = $urandom_range(max_start_delay, 0);
        end
      end

      upd_valid = 1'b0;
      if (codeword_open) begin
        if (start_delay > 0) begin
          start_delay--;
        end else if ($urandom_range(99, 0) < offer_percent) begin
          upd_valid = 1'b1;
          upd_bin = open_codeword[0].bin;
          upd_counter = open_codeword[0].counter;
          upd_last = open_codeword[0].last;
          if (upd_ready) begin
            model[upd_bin][upd_counter] = saturating_increment(model[upd_bin][upd_counter]);
            if (upd_last) begin
              cw_issued++;
            end
            void'(open_codeword.pop_front());
            if (open_codeword.size() == 0) begin
              codeword_open = 1'b0;
            end
          end
        end
      end
      idle = !codeword_open && !upd_valid;
    end
  end

  // Watch the SRAM pins and the forwarding paths of every bank
  int unsigned collisions = 0;
  int unsigned forward_count [3] = '{0, 0, 0};
  int unsigned suppressed_reads = 0;

  for (genvar g = 0; g < 8; g++) begin : g_watch
    always @(negedge core_clk) begin
      if (u_engine.g_bank[g].u_bank.read_enable_q === 1'b1
          && u_engine.g_bank[g].u_bank.write_enable_q === 1'b1
          && u_engine.g_bank[g].u_bank.read_address_q == u_engine.g_bank[g].u_bank.write_address_q) begin
        collisions++;
      end
      if (u_engine.g_bank[g].u_bank.s1_valid === 1'b1) begin
        for (int m = 0; m < 3; m++) begin
          if (u_engine.g_bank[g].u_bank.s1_match[m]) begin
            forward_count[m]++;
            break;
          end
        end
      end
      if (u_engine.g_bank[g].u_bank.s0_valid === 1'b1 && u_engine.g_bank[g].u_bank.s0_match[2]
          && (u_engine.g_bank[g].u_bank.s0_op == cuesta_bin_pkg::BIN_UPDATE
              || u_engine.g_bank[g].u_bank.s0_op == cuesta_bin_pkg::BIN_READ)) begin
        suppressed_reads++;
      end
    end
  end

  // Check the shape of every ERROR response
  bit          previous_error_first = 1'b0;
  int unsigned error_shape_faults = 0;
  int unsigned error_responses = 0;

  always @(negedge hclk) begin
    if (!hclk_bus_rst_n) begin
      previous_error_first = 1'b0;
    end else begin
      if (previous_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        error_shape_faults++;
      end
      if (ahb_hresp && ahb_hreadyout && !previous_error_first) begin
        error_shape_faults++;
      end
      if (ahb_hresp && !ahb_hreadyout) begin
        error_responses++;
      end
      previous_error_first = ahb_hresp && !ahb_hreadyout;
    end
  end

  // AHB-Lite master
  typedef struct packed {
    int          id;
    logic        write;
    logic [13:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    int          waits;
    int          grant;
  } response_t;

  request_t    request_queue[$];
  response_t   responses[int];
  int          next_id = 0;
  request_t    address_request;
  request_t    data_request;
  bit          address_busy = 1'b0;
  bit          data_busy = 1'b0;
  int          data_waits = 0;
  logic        ready_seen = 1'b1;
  logic        resp_seen = 1'b0;
  logic [31:0] rdata_seen = 32'd0;
  bit          master_paused = 1'b0;

  always @(negedge hclk) begin
    if (!hclk_bus_rst_n) begin
      if (data_busy) begin
        responses[data_request.id] = '{rdata: 32'd0, error: 1'b0, dropped: 1'b1, waits: data_waits, grant: grants};
      end
      if (address_busy) begin
        responses[address_request.id] = '{rdata: 32'd0, error: 1'b0, dropped: 1'b1, waits: 0, grant: grants};
      end
      data_busy = 1'b0;
      address_busy = 1'b0;
      ready_seen = 1'b1;
    end else begin
      if (data_busy) begin
        if (ready_seen) begin
          responses[data_request.id] = '{rdata: rdata_seen, error: resp_seen, dropped: 1'b0, waits: data_waits,
                                         grant: grants};
          data_busy = 1'b0;
        end else begin
          data_waits++;
        end
      end
      if (ready_seen) begin
        if (address_busy) begin
          data_request = address_request;
          data_busy = 1'b1;
          data_waits = 0;
          address_busy = 1'b0;
        end
        if (request_queue.size() > 0 && !master_paused) begin
          address_request = request_queue.pop_front();
          address_busy = 1'b1;
        end
      end
    end

    ahb_hsel = address_busy;
    ahb_htrans = address_busy ? 2'b10 : 2'b00;
    ahb_haddr = address_busy ? address_request.address : 14'd0;
    ahb_hwrite = address_busy && address_request.write;
    ahb_hsize = address_busy ? address_request.size : SIZE_WORD;
    ahb_hwdata = (data_busy && data_request.write) ? data_request.wdata : 32'hdead_beef;

    ready_seen = ahb_hreadyout;
    resp_seen = ahb_hresp;
    rdata_seen = ahb_hrdata;
  end

  function automatic int ahb_post(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                                  input logic [2:0] size = SIZE_WORD);
    int id;
    id = next_id++;
    request_queue.push_back('{id: id, write: write, address: address, size: size, wdata: wdata});
    return id;
  endfunction

  task automatic ahb_wait(input int id, output response_t response);
    while (!responses.exists(id)) begin
      @(negedge hclk);
    end
    response = responses[id];
    responses.delete(id);
  endtask

  task automatic ahb_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output response_t response, input logic [2:0] size = SIZE_WORD);
    int id;
    id = ahb_post(write, address, wdata, size);
    ahb_wait(id, response);
  endtask

  function automatic logic [13:0] bin_address(input int bin, input int counter);
    return 14'(14'h2000 + 128 * bin + 4 * counter);
  endfunction

  // Read a register and expect an OKAY with no wait state
  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected, input string label);
    response_t response;
    ahb_access(1'b0, address, 32'd0, response);
    check(!response.error && !response.dropped && response.waits == 0 && response.rdata == expected,
          $sformatf("%s: read 0x%04h gave 0x%08h error %0d waits %0d, expected 0x%08h",
                    label, address, response.rdata, response.error, response.waits, expected));
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value, input string label);
    response_t response;
    ahb_access(1'b1, address, value, response);
    check(!response.error && response.waits == 0, $sformatf("%s: write 0x%04h OKAY", label, address));
  endtask

  task automatic expect_error(input bit write, input logic [13:0] address, input logic [2:0] size,
                              input string label);
    response_t response;
    ahb_access(write, address, 32'h1234_5678, response, size);
    check(response.error && response.waits == 1,
          $sformatf("%s: 0x%04h size %0d gave error %0d waits %0d", label, address, size, response.error,
                    response.waits));
  endtask

  // Read one counter and compare with the model value at the slot where the core took the read
  task automatic check_bin_read(input int bin, input int counter, input string label);
    response_t response;
    ahb_access(1'b0, bin_address(bin, counter), 32'd0, response);
    check(!response.error && response.rdata == grant_value,
          $sformatf("%s: bin %0d counter %0d read 0x%08h error %0d, model 0x%08h", label, bin, counter,
                    response.rdata, response.error, grant_value));
  endtask

  task automatic preload(input int bin, input int counter, input logic [31:0] value, input string label);
    response_t response;
    ahb_access(1'b1, bin_address(bin, counter), value, response);
    check(!response.error && response.waits > 0, $sformatf("%s: preload bin %0d counter %0d", label, bin, counter));
  endtask

  // Wait until the decoder stand-in and the bank pipelines are empty
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 12) begin
      @(negedge core_clk_source);
      if (idle && directed.size() == 0 && !(|u_engine.bank_busy)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Compare every counter with the model through the bin window
  task automatic sweep_bins(input string label);
    int mismatches;
    int total_waits;
    response_t response;
    mismatches = 0;
    total_waits = 0;
    for (int b = 0; b < 64; b++) begin
      for (int c = 0; c < 32; c++) begin
        ahb_access(1'b0, bin_address(b, c), 32'd0, response);
        total_waits += response.waits;
        if (response.error || response.rdata != model[b][c]) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("  bin %0d counter %0d read 0x%08h error %0d, model 0x%08h", b, c, response.rdata,
                     response.error, model[b][c]);
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d of 2048 counters differ from the model", label, mismatches));
    $display("  %s: 2048 counters compared, %0d differ, %0.1f hclk wait states per read", label, mismatches,
             real'(total_waits) / 2048.0);
  endtask

  task automatic wait_clear_done(input string label);
    response_t response;
    int polls;
    polls = 0;
    do begin
      ahb_access(1'b0, ADDR_STATUS, 32'd0, response);
      polls++;
    end while (!response.error && response.rdata[1] && polls < 4000);
    check(!response.error && !response.rdata[1], $sformatf("%s: clear ends (%0d polls)", label, polls));
  endtask

  // Poll CODEWORDS and check that it never shows a value that was not counted
  bit          poll_codewords = 1'b0;
  int unsigned poll_count = 0;
  int unsigned poll_faults = 0;
  int unsigned poll_zero_during_clear = 0;
  int unsigned poll_highest = 0;
  bit          clear_requested = 1'b0;

  task automatic codeword_poller();
    response_t response;
    int unsigned previous;
    int unsigned zeroings_before;
    previous = 0;
    while (poll_codewords) begin
      zeroings_before = zeroings;
      ahb_access(1'b0, ADDR_CODEWORDS, 32'd0, response);
      if (response.dropped || response.error) begin
        continue;
      end
      poll_count++;
      if (zeroings != zeroings_before) begin
        previous = 0;
      end
      if (clear_requested) begin
        if (response.rdata != 0) begin
          poll_faults++;
          $display("  CODEWORDS 0x%08h while a clear is pending", response.rdata);
        end else begin
          poll_zero_during_clear++;
        end
        previous = 0;
      end else if (response.rdata > cw_issued || (response.rdata < previous && response.rdata != 0)) begin
        poll_faults++;
        $display("  CODEWORDS %0d outside %0d..%0d", response.rdata, previous, cw_issued);
      end else begin
        previous = response.rdata;
      end
      if (response.rdata > poll_highest) begin
        poll_highest = response.rdata;
      end
    end
  endtask

  // Reset tasks
  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(input string label);
    int cycles;
    cycles = 0;
    while (!core_ready && cycles < 2000) begin
      @(negedge core_clk_source);
      cycles++;
    end
    check(core_ready, $sformatf("%s: core_ready after the clear that follows reset (%0d cycles)", label, cycles));
  endtask

  // Directed update lists
  task automatic push_codeword(input int bin, input int counters [$]);
    for (int i = 0; i < counters.size(); i++) begin
      directed.push_back('{bin: 6'(bin), counter: 5'(counters[i]), last: (i == counters.size() - 1)});
    end
  endtask

  // Watchdog
  initial begin
    #(20ms);
    $display("FAIL: watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Test sequence
  initial begin
    response_t response;
    int        id [$];
    int        start_passed;
    realtime   started;
    int        seed;

    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("seed %0d", seed);
    end

    // Power-up reset
    $display("== power-up reset");
    #(95ns);
    ahb_hresetn = 1'b1;
    repeat (4) @(negedge hclk);
    check(core_ready == 1'b0 && upd_ready == 1'b0, "core_ready and upd_ready low in reset");
    expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS in reset");
    expect_error(1'b0, ADDR_MODE, SIZE_WORD, "MODE read in reset");
    expect_error(1'b1, ADDR_CODE, SIZE_WORD, "CODE write in reset");
    expect_error(1'b0, bin_address(3, 4), SIZE_WORD, "bin read in reset");
    expect_error(1'b1, ADDR_CLEAR, SIZE_WORD, "CLEAR write in reset");
    expect_error(1'b0, ADDR_CODEWORDS, SIZE_WORD, "CODEWORDS read in reset");
    @(posedge hclk);
    #(2ns);
    rst_n = 1'b1;
    // Offer a MODE read at the first address phase the slave can take after the reset synchronizer releases
    id.push_back(ahb_post(1'b0, ADDR_STATUS, 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_MODE, 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_MODE, 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_MODE, 32'd0));
    id.push_back(ahb_post(1'b0, bin_address(0, 0), 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_CODEWORDS, 32'd0));
    ahb_wait(id[0], response);
    check(!response.error && response.rdata[0] == 1'b1, "STATUS.RESET still set at the edge after rst_n rises");
    ahb_wait(id[1], response);
    check(response.error, "MODE refused at the second hclk edge after rst_n rises");
    ahb_wait(id[2], response);
    check(!response.error && response.rdata == 32'd0 && response.waits == 0,
          "MODE answers once the reset synchronizer has released");
    ahb_wait(id[3], response);
    check(!response.error && response.rdata == 32'd0, "MODE answers after reset");
    ahb_wait(id[4], response);
    check(response.error && response.waits == 1, "bin window ERROR during the clear after reset");
    ahb_wait(id[5], response);
    check(!response.error && response.rdata == 32'd0, "CODEWORDS reads 0 during the clear after reset");
    id.delete();
    expect_register(ADDR_CLEAR, 32'd1, "CLEAR reads 1 during the clear after reset");
    wait_clear_done("power-up");
    check(core_ready && !hold && zeroings == 1, "core_ready up and hold down after the first clear");
    sweep_bins("after power-up clear");

    // Registers
    $display("== registers");
    write_register(ADDR_MODE, 32'hffff_ffff, "MODE");
    expect_register(ADDR_MODE, 32'd1, "MODE bit 0 only");
    check(mode_select == 1'b1, "mode_select follows MODE");
    write_register(ADDR_CODE, 32'h0000_0003, "CODE");
    expect_register(ADDR_CODE, 32'd1, "CODE bit 0 only");
    check(code_select == 1'b1, "code_select follows CODE");
    write_register(ADDR_CLEAR, 32'd0, "CLEAR 0");
    expect_register(ADDR_CLEAR, 32'd0, "CLEAR 0 starts nothing");
    write_register(ADDR_STATUS, 32'hffff_ffff, "STATUS write ignored");
    write_register(ADDR_CODEWORDS, 32'hffff_ffff, "CODEWORDS write ignored");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after ignored write");
    expect_register(ADDR_CODEWORDS, 32'd0, "CODEWORDS after ignored write");
    core_source = 1'b1;
    repeat (4) @(negedge hclk);
    expect_register(ADDR_STATUS, 32'h0000_0004, "STATUS.SOURCE");
    core_source = 1'b0;
    // Write then read back to back, so that the read address phase meets the write data phase
    id.push_back(ahb_post(1'b1, ADDR_MODE, 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_MODE, 32'd0));
    id.push_back(ahb_post(1'b1, ADDR_CODE, 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_CODE, 32'd0));
    id.push_back(ahb_post(1'b1, ADDR_MODE, 32'd1));
    id.push_back(ahb_post(1'b0, ADDR_MODE, 32'd0));
    for (int i = 0; i < 6; i++) begin
      ahb_wait(id[i], response);
      check(!response.error && response.waits == 0, $sformatf("back-to-back transfer %0d OKAY", i));
      if (i == 1 || i == 3) begin
        check(response.rdata == 32'd0, $sformatf("back-to-back read %0d sees the write before it", i));
      end
      if (i == 5) begin
        check(response.rdata == 32'd1, "back-to-back MODE read sees the write before it");
      end
    end
    id.delete();

    // Error responses
    $display("== error responses");
    expect_error(1'b0, ADDR_MODE, 3'b000, "byte read");
    expect_error(1'b1, ADDR_CODE, 3'b001, "halfword write");
    expect_error(1'b0, bin_address(1, 1), 3'b011, "doubleword bin read");
    expect_error(1'b0, 14'h0002, SIZE_WORD, "unaligned register read");
    expect_error(1'b1, 14'h2001, SIZE_WORD, "unaligned bin write");
    expect_error(1'b0, 14'h0014, SIZE_WORD, "read past CODEWORDS");
    expect_error(1'b0, 14'h001c, SIZE_WORD, "read at 0x1c");
    expect_error(1'b1, 14'h0100, SIZE_WORD, "write at 0x100");
    expect_error(1'b0, 14'h1ffc, SIZE_WORD, "read at 0x1ffc");
    // Error then an immediate transfer
    id.push_back(ahb_post(1'b0, 14'h0020, 32'd0));
    id.push_back(ahb_post(1'b0, ADDR_MODE, 32'd0));
    ahb_wait(id[0], response);
    check(response.error, "error before a back-to-back read");
    ahb_wait(id[1], response);
    check(!response.error && response.rdata == 32'd1, "read straight after an ERROR");
    id.delete();
    write_register(ADDR_MODE, 32'd0, "MODE back to 0");
    write_register(ADDR_CODE, 32'd0, "CODE back to 0");

    // Back-to-back updates to one counter
    $display("== equal counters at distances 1 to 4");
    push_codeword(9, '{17, 17, 17, 17, 17, 17});
    push_codeword(9, '{17, 18, 17, 18, 17, 18, 17});
    push_codeword(9, '{17, 18, 19, 17, 18, 19, 17});
    push_codeword(9, '{17, 18, 19, 20, 17, 18, 19, 20, 17});
    push_codeword(9, '{1, 17, 18, 19, 17});
    push_codeword(10, '{0, 17});
    push_codeword(9, '{17, 18, 17});
    push_codeword(9, '{2, 17, 17, 18});
    push_codeword(17, '{5, 5, 6, 5, 7, 6, 5});
    push_codeword(18, '{5, 5, 6, 5, 7, 6, 5});
    offer_percent = 100;
    wait_quiet();
    for (int c = 0; c < 32; c++) begin
      check_bin_read(9, c, "distance run bin 9");
      check_bin_read(17, c, "distance run bin 17");
    end
    check(model[9][17] == 32'd22 && model[9][18] == 32'd10 && model[9][19] == 32'd5, "distance run model totals");
    for (int i = 0; i < 50; i++) begin
      int counters [$];
      int first;
      counters.delete();
      first = $urandom_range(31, 0);
      for (int j = 0; j < 16; j++) begin
        counters.push_back(($urandom_range(3, 0) == 0) ? first : $urandom_range(first + 3, first) % 32);
      end
      push_codeword($urandom_range(63, 0), counters);
    end
    wait_quiet();
    sweep_bins("after directed distances");

    // Random traffic with bin reads and preloads in the same bins
    $display("== random updates with reads and preloads");
    random_bins = 64;
    random_first_bin = 0;
    max_updates = 16;
    offer_percent = 90;
    max_start_delay = 4;
    random_traffic = 1'b1;
    for (int i = 0; i < 600; i++) begin
      int b;
      int c;
      b = $urandom_range(63, 0);
      c = $urandom_range(31, 0);
      if ($urandom_range(3, 0) == 0) begin
        preload(b, c, $urandom(), "random preload");
      end else begin
        check_bin_read(b, c, "random read");
      end
    end
    random_traffic = 1'b0;
    wait_quiet();
    sweep_bins("after random traffic");

    // Reads and preloads racing same-word updates
    $display("== reads and preloads racing same-word updates");
    random_bins = 1;
    random_first_bin = 21;
    max_updates = 16;
    offer_percent = 100;
    max_start_delay = 0;
    random_traffic = 1'b1;
    for (int i = 0; i < 800; i++) begin
      int c;
      c = $urandom_range(31, 0);
      case ($urandom_range(2, 0))
        0: preload(21, c, $urandom_range(1000, 0), "racing preload");
        default: check_bin_read(21, c, "racing read");
      endcase
    end
    random_traffic = 1'b0;
    wait_quiet();
    for (int c = 0; c < 32; c++) begin
      check_bin_read(21, c, "racing final");
    end

    // Saturation by preload
    $display("== saturation");
    preload(40, 3, 32'hffff_fffd, "near saturation");
    preload(40, 4, 32'hffff_ffff, "at saturation");
    push_codeword(40, '{3, 3, 4, 3, 4, 3, 3, 4});
    wait_quiet();
    check_bin_read(40, 3, "saturated counter 3");
    check(grant_value == 32'hffff_ffff, "counter 3 holds 2^32-1");
    check_bin_read(40, 4, "saturated counter 4");
    check(grant_value == 32'hffff_ffff, "counter 4 holds 2^32-1");
    // Preload under same-word updates right up to the limit
    random_bins = 1;
    random_first_bin = 40;
    random_traffic = 1'b1;
    for (int i = 0; i < 40; i++) begin
      preload(40, $urandom_range(31, 0), 32'hffff_fff0 + $urandom_range(15, 0), "saturating preload");
      check_bin_read(40, $urandom_range(31, 0), "saturating read");
    end
    random_traffic = 1'b0;
    wait_quiet();
    for (int c = 0; c < 32; c++) begin
      check_bin_read(40, c, "saturation final");
    end

    // Clear with updates in flight
    $display("== clear under traffic");
    random_bins = 64;
    random_first_bin = 0;
    offer_percent = 95;
    max_start_delay = 30;
    random_traffic = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int zeroings_before;
      repeat ($urandom_range(400, 50)) @(negedge core_clk_source);
      zeroings_before = zeroings;
      ahb_access(1'b1, ADDR_CLEAR, 32'd1, response);
      check(!response.error && response.waits == 0, "CLEAR write OKAY");
      expect_register(ADDR_CODEWORDS, 32'd0, "CODEWORDS 0 after the CLEAR write");
      ahb_access(1'b0, bin_address(5, 5), 32'd0, response);
      check(response.error, "bin window ERROR while clearing");
      ahb_access(1'b1, ADDR_CLEAR, 32'd1, response);
      check(!response.error, "second CLEAR write OKAY");
      wait_clear_done("clear under traffic");
      check(zeroings == zeroings_before + 1, "exactly one zeroing per clear");
    end
    random_traffic = 1'b0;
    wait_quiet();
    expect_register(ADDR_CODEWORDS, cw_issued, "CODEWORDS counts the codewords after the clear");
    sweep_bins("after clears under traffic");

    // Codeword counter mirror through a clear
    $display("== codeword counter mirror");
    random_bins = 64;
    max_updates = 1;
    offer_percent = 100;
    max_start_delay = 0;
    random_traffic = 1'b1;
    poll_codewords = 1'b1;
    fork
      codeword_poller();
    join_none
    while (cw_issued < 600) begin
      @(negedge hclk);
    end
    repeat ($urandom_range(20, 0)) @(negedge hclk);
    ahb_access(1'b1, ADDR_CLEAR, 32'd1, response);
    check(!response.error, "CLEAR write during polling");
    // Hold the poller to zero until the acknowledge is back in hclk
    clear_requested = 1'b1;
    while (u_ahb.clear_pending) begin
      @(negedge hclk);
    end
    clear_requested = 1'b0;
    while (cw_issued < 1500) begin
      @(negedge hclk);
    end
    random_traffic = 1'b0;
    wait_quiet();
    repeat (10) @(negedge hclk);
    poll_codewords = 1'b0;
    repeat (20) @(negedge hclk);
    check(poll_faults == 0, $sformatf("CODEWORDS never showed an uncounted value (%0d polls, %0d faults)",
                                      poll_count, poll_faults));
    check(poll_zero_during_clear > 0, "CODEWORDS polled as 0 during the clear");
    check(poll_highest >= 600, $sformatf("mirror reached %0d before the clear", poll_highest));
    expect_register(ADDR_CODEWORDS, cw_issued, "CODEWORDS exact after the mirror run");
    max_updates = 16;

    // rst_n in mid-traffic with a bin read waiting
    $display("== rst_n in mid-traffic");
    write_register(ADDR_MODE, 32'd1, "MODE before rst_n");
    write_register(ADDR_CODE, 32'd1, "CODE before rst_n");
    for (int round = 0; round < 6; round++) begin
      int pending;
      realtime asserted;
      random_traffic = 1'b1;
      offer_percent = 90;
      max_start_delay = 4;
      repeat ($urandom_range(300, 20)) @(negedge core_clk_source);
      pending = ahb_post(round % 2, bin_address($urandom_range(63, 0), $urandom_range(31, 0)), 32'h55);
      repeat ($urandom_range(6, 2)) @(negedge hclk);
      #($urandom_range(19, 0) * 1ns);
      asserted = $realtime;
      rst_n = 1'b0;
      // Expect the first ERROR cycle from the first hclk edge after rst_n falls
      for (int i = 0; i < 4 && !(ahb_hresp && !ahb_hreadyout); i++) begin
        @(negedge hclk);
      end
      check(ahb_hresp && !ahb_hreadyout && $realtime - asserted <= 30ns,
            $sformatf("ERROR begins %0.1f ns after rst_n falls", ($realtime - asserted) / 1ns));
      ahb_wait(pending, response);
      check(response.error, $sformatf("waiting bin access ends with ERROR on rst_n (round %0d)", round));
      expect_register(ADDR_STATUS, 32'h0000_0003, "STATUS during rst_n");
      expect_error(1'b1, ADDR_MODE, SIZE_WORD, "MODE write during rst_n");
      expect_error(1'b0, bin_address(0, 1), SIZE_WORD, "bin read during rst_n");
      check(upd_ready == 1'b0 && core_ready == 1'b0, "upd_ready and core_ready low during rst_n");
      random_traffic = (round % 3) != 0;
      #(100ns);
      rst_n = 1'b1;
      wait_core_ready("rst_n in mid-traffic");
      wait_clear_done("rst_n in mid-traffic");
      expect_register(ADDR_MODE, 32'd0, "MODE reset by rst_n");
      expect_register(ADDR_CODE, 32'd0, "CODE reset by rst_n");
      check(mode_select == 1'b0 && code_select == 1'b0, "mode_select and code_select reset by rst_n");
      write_register(ADDR_MODE, 32'd1, "MODE set again");
      write_register(ADDR_CODE, 32'd1, "CODE set again");
    end
    random_traffic = 1'b0;
    wait_quiet();
    sweep_bins("after rst_n in mid-traffic");

    // rst_n during a clear
    $display("== rst_n during a clear");
    for (int round = 0; round < 4; round++) begin
      random_traffic = 1'b1;
      repeat ($urandom_range(200, 20)) @(negedge core_clk_source);
      write_register(ADDR_CLEAR, 32'd1, "CLEAR before rst_n");
      while (!u_engine.zeroing && round >= 2) begin
        @(negedge core_clk_source);
      end
      repeat ($urandom_range(200, 0)) @(negedge core_clk_source);
      pulse_rst_n(100ns);
      wait_core_ready("rst_n during a clear");
      wait_clear_done("rst_n during a clear");
      ahb_access(1'b0, ADDR_CODEWORDS, 32'd0, response);
      check(!response.error && response.rdata <= cw_issued,
            $sformatf("CODEWORDS %0d after reset during a clear, %0d counted since", response.rdata, cw_issued));
    end
    random_traffic = 1'b0;
    wait_quiet();
    sweep_bins("after rst_n during clears");

    // ahb_hresetn alone with a pending operation
    $display("== ahb_hresetn alone");
    write_register(ADDR_MODE, 32'd1, "MODE before ahb_hresetn");
    write_register(ADDR_CODE, 32'd1, "CODE before ahb_hresetn");
    random_bins = 2;
    random_first_bin = 30;
    random_traffic = 1'b1;
    for (int round = 0; round < 16; round++) begin
      int pending;
      int grants_before;
      int bin;
      int counter;
      logic [31:0] value;
      bin = 30 + (round % 2);
      counter = $urandom_range(31, 0);
      value = 32'h1000_0000 + round;
      grants_before = grants;
      pending = ahb_post(round < 8, bin_address(bin, counter), value);
      repeat (1 + round % 8) @(negedge hclk);
      #($urandom_range(19, 0) * 1ns);
      // Stop core_clk in half the rounds so that an operation already passed is still open after the reset
      core_pause = (round % 4) >= 2;
      ahb_hresetn = 1'b0;
      ahb_wait(pending, response);
      check(response.dropped || !response.error, "pending access dropped by ahb_hresetn");
      check(ahb_hreadyout == 1'b1 && ahb_hresp == 1'b0, "HREADYOUT high in ahb_hresetn");
      repeat (2) @(negedge hclk);
      ahb_hresetn = 1'b1;
      // Ask at once for the same word: this access waits for the operation already passed to the core
      fork
        begin
          repeat (12) @(negedge hclk);
          core_pause = 1'b0;
        end
      join_none
      check_bin_read(bin, counter, "read after ahb_hresetn");
      if (round < 8 && grants > grants_before + 1) begin
        check(model[bin][counter] >= value, "preload passed before ahb_hresetn took effect");
      end
      expect_register(ADDR_STATUS, 32'd0, "STATUS after ahb_hresetn");
    end
    random_traffic = 1'b0;
    expect_register(ADDR_MODE, 32'd1, "MODE untouched by ahb_hresetn");
    expect_register(ADDR_CODE, 32'd1, "CODE untouched by ahb_hresetn");
    check(mode_select && code_select, "mode_select and code_select untouched by ahb_hresetn");
    wait_quiet();
    sweep_bins("after ahb_hresetn");

    // Both resets together
    $display("== both resets");
    random_bins = 64;
    random_first_bin = 0;
    random_traffic = 1'b1;
    repeat (300) @(negedge core_clk_source);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(100ns);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    wait_core_ready("both resets");
    wait_clear_done("both resets");
    expect_register(ADDR_MODE, 32'd0, "MODE after both resets");
    random_traffic = 1'b0;
    wait_quiet();
    sweep_bins("after both resets");

    // Totals
    $display("== totals");
    check(collisions == 0, $sformatf("no port A read of the word port B writes (%0d seen)", collisions));
    check(error_shape_faults == 0, $sformatf("every ERROR response is two cycles (%0d responses, %0d faults)",
                                             error_responses, error_shape_faults));
    check(forward_count[0] > 0 && forward_count[1] > 0 && forward_count[2] > 0,
          $sformatf("forwarding used at distances 1, 2, 3: %0d, %0d, %0d", forward_count[0], forward_count[1],
                    forward_count[2]));
    check(suppressed_reads > 0, $sformatf("port A reads dropped at the write edge: %0d", suppressed_reads));
    $display("  forwarding at distance 1, 2, 3: %0d, %0d, %0d; reads dropped: %0d; bus grants: %0d; zeroings: %0d",
             forward_count[0], forward_count[1], forward_count[2], suppressed_reads, grants, zeroings);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Four-state reset bench

`timescale 1ns/10ps

module four_state_tb;

  localparam realtime FE_HALF = 7.5294 / 2;
  localparam realtime REF_HALF = 7.2727 / 2;
  localparam realtime HCLK_HALF = 10.0;
  localparam realtime CORE_RESET_LENGTH = 100.0;
  localparam realtime WATCHDOG = 20000.0;
  localparam int BUS_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int CODEWORD_BEATS = 136;
  localparam int MOST_WAIT = 200;
  localparam int MOST_POLLS = 400;
  localparam int MOST_REPORTS = 5;

  localparam logic [13:0] ADDRESS_MODE = 14'h0000;
  localparam logic [13:0] ADDRESS_CODE = 14'h0004;
  localparam logic [13:0] ADDRESS_STATUS = 14'h000c;
  localparam logic [13:0] ADDRESS_CODEWORDS = 14'h0010;

  // Clocks
  logic fe_clk = 0;
  logic ref_clk = 0;
  logic hclk = 0;

  initial begin
    #1.1;
    forever #(FE_HALF) fe_clk = ~fe_clk;
  end

  initial begin
    #2.3;
    forever #(REF_HALF) ref_clk = ~ref_clk;
  end

  initial begin
    #0.7;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Inputs
  logic rst_n = 0;
  logic ahb_hresetn = 0;
  logic [39:0] sym_data = 0;
  logic [7:0] sym_phase = 0;
  logic sym_first = 0;
  logic sym_valid = 0;
  logic [256:0] pt_in = 0;
  logic ahb_hsel = 0;
  logic [13:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;

  wire sym_ready;
  wire [256:0] pt_out;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  // The analyzer is the only slave on the bus
  wire ahb_hready = ahb_hreadyout;

  cuesta_jta dut (
    .fe_clk       (fe_clk),
    .sym_data     (sym_data),
    .sym_phase    (sym_phase),
    .sym_first    (sym_first),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .ref_clk      (ref_clk),
    .pt_in        (pt_in),
    .pt_out       (pt_out),
    .hclk         (hclk),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready   (ahb_hready),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .rst_n        (rst_n),
    .ahb_hresetn  (ahb_hresetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_clk     (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Check state
  localparam int SYM_READY = 0;
  localparam int HREADYOUT = 1;
  localparam int HRESP = 2;
  localparam int SCAN_OUT = 3;
  localparam int OUTPUTS = 4;
  bit fe_armed = 0;
  bit hclk_armed = 0;
  string output_name [OUTPUTS] = '{"sym_ready", "ahb_hreadyout", "ahb_hresp", "scan_out"};
  int checks [OUTPUTS];
  int misses [OUTPUTS];
  int reads_checked = 0;
  int errors = 0;

  // Count one output check
  task automatic check_known(int index, logic [7:0] value, bit bad);
    checks[index]++;
    if (bad) begin
      misses[index]++;
      if (misses[index] <= MOST_REPORTS) begin
        if (index == SCAN_OUT) begin
          $display("ERROR %0.1f ns: %s is %b", $realtime, output_name[index], value);
        end else begin
          $display("ERROR %0.1f ns: %s is %b", $realtime, output_name[index], value[0]);
        end
      end
    end
  endtask

  // Check every clock edge
  always @(fe_clk) begin
    if (fe_armed) begin
      check_known(SYM_READY, sym_ready, $isunknown(sym_ready));
      check_known(SCAN_OUT, scan_out, $isunknown(scan_out) || scan_out !== 8'd0);
    end
  end

  always @(hclk) begin
    if (hclk_armed) begin
      check_known(HREADYOUT, ahb_hreadyout, $isunknown(ahb_hreadyout));
      check_known(HRESP, ahb_hresp, $isunknown(ahb_hresp));
      check_known(SCAN_OUT, scan_out, $isunknown(scan_out) || scan_out !== 8'd0);
    end
  end

  always @(ref_clk) begin
    if (fe_armed) begin
      check_known(SCAN_OUT, scan_out, $isunknown(scan_out) || scan_out !== 8'd0);
    end
  end

  // Send zero codewords back to back
  bit sending = 0;
  int beat = 0;
  int codewords_sent = 0;

  always @(posedge fe_clk) begin
    bit taken;
    taken = sym_valid && sym_ready === 1'b1;
    #3.3;
    if (taken) begin
      beat = (beat + 1) % CODEWORD_BEATS;
      if (beat == 0) begin
        codewords_sent++;
      end
    end
    sym_valid = sending;
    sym_first = sending && beat == 0;
    sym_phase = codewords_sent * 4;
  end

  // Run one AHB transfer
  task automatic transfer(input logic [13:0] address, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic resp);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < MOST_WAIT);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < MOST_WAIT);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    if (waited >= MOST_WAIT) begin
      $display("ERROR %0.1f ns: no response to address %h within %0d hclk cycles", $realtime, address, MOST_WAIT);
      errors++;
      rdata = 'x;
      resp = 1'bx;
    end
  endtask

  // Read one register
  task automatic read_register(input logic [13:0] address, input string name, output logic [31:0] value);
    logic resp;
    transfer(address, 0, 32'd0, value, resp);
    reads_checked++;
    if ($isunknown(value) || $isunknown(resp) || resp !== 1'b0) begin
      $display("ERROR %0.1f ns: read of %s returned %h with HRESP %b", $realtime, name, value, resp);
      errors++;
    end
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic resp;
    transfer(address, 1, value, unused, resp);
    if (resp !== 1'b0) begin
      $display("ERROR %0.1f ns: write to %h returned HRESP %b", $realtime, address, resp);
      errors++;
    end
  endtask

  // Poll STATUS
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, "STATUS", status);
      polls++;
    end while ((status & mask) !== wanted && polls < MOST_POLLS);
    if ((status & mask) !== wanted) begin
      $display("ERROR %0.1f ns: STATUS %h after %0d polls, waiting for %s", $realtime, status, polls, what);
      errors++;
    end else begin
      $display("  %0.1f ns: %s after %0d STATUS reads (STATUS %h)", $realtime, what, polls, status);
    end
  endtask

  task automatic run_codewords(input int count);
    int target;
    target = codewords_sent + count;
    while (codewords_sent < target) begin
      @(posedge fe_clk);
    end
  endtask

  // Arm the checks after reset
  task automatic arm_fe();
    repeat (SETTLE_CYCLES) @(posedge fe_clk);
    fe_armed = 1;
  endtask

  task automatic arm_hclk();
    repeat (SETTLE_CYCLES) @(posedge hclk);
    hclk_armed = 1;
  endtask

  logic [31:0] value;
  int failures;
  string source;

  initial begin
    if (!$value$plusargs("source=%s", source)) begin
      source = "an unnamed source";
    end
    $display("Four-state run on %s", source);

    // Reset from power-up
    $display("Both resets low for %0.1f ns from power-up", CORE_RESET_LENGTH);
    #(CORE_RESET_LENGTH);
    rst_n = 1;
    ahb_hresetn = 1;
    fork
      arm_fe();
      arm_hclk();
    join
    $display("  %0.1f ns: checks armed", $realtime);
    sending = 1;

    // Mode A after reset
    read_register(ADDRESS_STATUS, "STATUS", value);
    wait_status(32'h3, 32'h0, "core out of reset and clear done");
    read_register(ADDRESS_MODE, "MODE", value);
    read_register(ADDRESS_CODE, "CODE", value);
    run_codewords(3);
    read_register(ADDRESS_CODEWORDS, "CODEWORDS", value);
    $display("  %0.1f ns: mode A, %0d codewords offered, CODEWORDS %0d", $realtime, codewords_sent, value);

    // Mode B
    $display("Writing MODE = 1");
    write_register(ADDRESS_MODE, 32'd1);
    wait_status(32'h4, 32'h4, "core clock on ref_clk");
    run_codewords(2);
    read_register(ADDRESS_CODEWORDS, "CODEWORDS", value);
    $display("  %0.1f ns: mode B, %0d codewords offered, CODEWORDS %0d", $realtime, codewords_sent, value);

    // Pulse ahb_hresetn alone
    $display("ahb_hresetn alone low for %0d hclk cycles", BUS_RESET_CYCLES);
    @(negedge hclk);
    ahb_hresetn = 0;
    repeat (BUS_RESET_CYCLES) @(negedge hclk);
    ahb_hresetn = 1;
    repeat (3) @(posedge hclk);
    read_register(ADDRESS_MODE, "MODE", value);
    if (value !== 32'd1) begin
      $display("ERROR %0.1f ns: MODE reads %h after the bus reset, expected 1", $realtime, value);
      errors++;
    end
    read_register(ADDRESS_STATUS, "STATUS", value);

    // Pulse rst_n alone
    $display("rst_n alone low for %0.1f ns", CORE_RESET_LENGTH);
    rst_n = 0;
    #(CORE_RESET_LENGTH);
    rst_n = 1;
    read_register(ADDRESS_STATUS, "STATUS", value);
    wait_status(32'h7, 32'h0, "core out of reset on fe_clk and clear done");
    read_register(ADDRESS_MODE, "MODE", value);
    run_codewords(4);
    read_register(ADDRESS_CODEWORDS, "CODEWORDS", value);
    $display("  %0.1f ns: mode A again, %0d codewords offered, CODEWORDS %0d", $realtime, codewords_sent, value);

    judge();
  end

  // End a hung run with a failure, because an unknown bus or FIFO never answers
  initial begin
    #(WATCHDOG);
    $display("ERROR %0.1f ns: the run did not end within %0.1f ns", $realtime, WATCHDOG);
    errors++;
    judge();
  end

  // Judge the run
  task automatic judge();
    failures = errors;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-14s %7d checks, %0d failed", output_name[index], checks[index], misses[index]);
      failures += misses[index];
      if (checks[index] == 0) begin
        failures++;
      end
    end
    $display("%0d register reads checked for known data, %0d errors", reads_checked, errors);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  endtask

endmodule

// Testbench types and register map

package cuesta_bench_pkg;

  // Register map
  localparam bit [13:0] MODE_ADDRESS = 14'h0000;
  localparam bit [13:0] CODE_ADDRESS = 14'h0004;
  localparam bit [13:0] CLEAR_ADDRESS = 14'h0008;
  localparam bit [13:0] STATUS_ADDRESS = 14'h000C;
  localparam bit [13:0] CODEWORDS_ADDRESS = 14'h0010;
  localparam bit [13:0] BINS_ADDRESS = 14'h2000;

  localparam int STATUS_RESET = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_SOURCE = 2;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ = 2'b11;

  localparam bit [2:0] BURST_SINGLE = 3'b000;
  localparam bit [2:0] BURST_INCR = 3'b001;
  localparam bit [2:0] BURST_INCR4 = 3'b011;

  localparam longint unsigned COUNTER_MAX = 64'hFFFF_FFFF;

  typedef struct {
    bit select;
    bit [1:0] trans;
    bit [13:0] address;
    bit write;
    bit [2:0] size;
    bit [2:0] burst;
    bit [31:0] wdata;
  } request_t;

  typedef struct {
    bit dropped;
    bit error;
    bit error_first_cycle;
    bit [31:0] rdata;
    int waits;
    realtime address_time;
    realtime end_time;
    longint address_cycle;
    longint end_cycle;
  } response_t;

  typedef struct {
    int code;
    int bin;
    int phase;
    int tag;
    realtime first_time;
    realtime last_time;
    longint first_cycle;
    longint last_cycle;
    longint first_transfer;
    longint last_transfer;
    bit uncorrectable;
    int corrected;
    int updates;
    int counters[17];
  } record_t;

  typedef struct {
    int bin;
    int counter;
    bit [31:0] value;
    int first;
    int last;
  } preload_t;

  function automatic bit [13:0] bin_address(int bin, int counter);
    return BINS_ADDRESS + 14'(128 * bin + 4 * counter);
  endfunction

  function automatic request_t read_request(bit [13:0] address);
    request_t request;
    request.select = 1;
    request.trans = TRANS_NONSEQ;
    request.address = address;
    request.write = 0;
    request.size = 3'd2;
    request.burst = BURST_SINGLE;
    request.wdata = 0;
    return request;
  endfunction

  function automatic request_t write_request(bit [13:0] address, bit [31:0] data);
    request_t request;
    request = read_request(address);
    request.write = 1;
    request.wdata = data;
    return request;
  endfunction

  function automatic longint unsigned saturate(longint unsigned value);
    return value > COUNTER_MAX ? COUNTER_MAX : value;
  endfunction

  // Run log, kept in a class so that its checks compile once rather than at every call
  class bench_report;
    static int failures = 0;
    static int most_shown = 30;
    static string test_name = "";

    static function void fail(string text);
      failures++;
      if (failures <= most_shown) $display("ERROR %0.1f ns: %s: %s", $realtime, test_name, text);
    endfunction

    static function void note(string text);
      $display("%10.3f us  %s: %s", $realtime / 1000.0, test_name, text);
    endfunction
  endclass

endpackage

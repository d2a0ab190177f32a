// AHB-Lite master

module cuesta_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import cuesta_bench_pkg::*;

  localparam int POLL = -1;
  localparam int LONGEST_WAIT = 2000;

  // Requests waiting for an address phase, and finished responses by number
  request_t pending[$];
  int pending_number[$];
  response_t finished[int];
  int next_number = 0;

  // Polling of CODEWORDS whenever no other request waits
  bit poll_enable = 0;
  bit [31:0] poll_value[$];
  realtime poll_time[$];

  // Pins driven by the caller instead of the engine
  bit raw_mode = 0;

  int protocol_errors = 0;
  int edges_since_release = 0;
  realtime last_rise = 0;
  longint rise_count = 0;

  // Engine state
  bit address_busy = 0;
  request_t address_request;
  int address_number = 0;
  bit data_busy = 0;
  request_t data_request;
  int data_number = 0;
  response_t data_response;
  response_t dropped_response;
  bit sampled = 0;
  bit sample_ready = 0;
  bit sample_resp = 0;
  bit [31:0] sample_rdata = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = BURST_SINGLE;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
  end

  // Count edges since the bus reset ended
  always @(posedge hclk) begin
    last_rise = $realtime;
    rise_count++;
    if (!hresetn) edges_since_release = 0;
    else edges_since_release++;
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (protocol_errors <= 10) $display("ERROR %0.1f ns: AHB protocol: %s", $realtime, text);
  endfunction

  function automatic void finish(int number, response_t response);
    if (number == POLL) begin
      if (!response.dropped && !response.error) begin
        poll_value.push_back(response.rdata);
        poll_time.push_back(response.end_time);
      end
      return;
    end
    finished[number] = response;
  endfunction

  function automatic response_t fresh_response();
    response_t response;
    response.dropped = 0;
    response.error = 0;
    response.error_first_cycle = 0;
    response.rdata = 0;
    response.waits = 0;
    response.address_time = last_rise;
    response.end_time = 0;
    response.address_cycle = rise_count;
    response.end_cycle = 0;
    return response;
  endfunction

  task automatic drive_idle();
    hsel = 0;
    htrans = 2'($urandom_range(0, 3));
    haddr = 14'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom_range(0, 3));
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 0;
  endtask

  task automatic drive_request(request_t request);
    hsel = request.select;
    htrans = request.trans;
    haddr = request.address;
    hwrite = request.write;
    hsize = request.size;
    hburst = request.burst;
    hprot = 4'($urandom);
    hmastlock = ($urandom_range(0, 7) == 0);
  endtask

  // Drop every transfer in flight when the bus is reset
  task automatic drop_all();
    if (address_busy) begin
      dropped_response = fresh_response();
      dropped_response.dropped = 1;
      finish(address_number, dropped_response);
    end
    if (data_busy) begin
      data_response.dropped = 1;
      finish(data_number, data_response);
    end
    address_busy = 0;
    data_busy = 0;
    sampled = 0;
    if (!raw_mode) begin
      drive_idle();
      hwdata = $urandom;
    end
  endtask

  always @(negedge hresetn) drop_all();

  // Engine: decide at each falling edge what the next rising edge does
  always @(negedge hclk) begin
    if (raw_mode) begin
      sampled = 0;
    end else if (!hresetn) begin
      drop_all();
    end else begin

      // Settle the rising edge that has just passed
      if (sampled && sample_ready) begin
        if (data_busy) begin
          data_response.rdata = sample_rdata;
          data_response.error = sample_resp;
          data_response.end_time = last_rise;
          data_response.end_cycle = rise_count;
          if (sample_resp && !data_response.error_first_cycle)
            protocol_error($sformatf("ERROR response to 0x%04h without its first cycle", data_request.address));
          if (!sample_resp && data_response.error_first_cycle)
            protocol_error($sformatf("OKAY response to 0x%04h after an ERROR first cycle", data_request.address));
          finish(data_number, data_response);
        end
        data_busy = address_busy;
        if (address_busy) begin
          data_request = address_request;
          data_number = address_number;
          data_response = fresh_response();
        end
        address_busy = 0;
      end

      // Choose the next address phase
      if (!address_busy && edges_since_release >= 2) begin
        if (pending.size() > 0) begin
          address_request = pending.pop_front();
          address_number = pending_number.pop_front();
          address_busy = 1;
        end else if (poll_enable) begin
          address_request = read_request(CODEWORDS_ADDRESS);
          address_number = POLL;
          address_busy = 1;
        end
      end

      // Drive the pins
      if (address_busy) drive_request(address_request);
      else drive_idle();
      if (data_busy && data_request.write) hwdata = data_request.wdata;
      else hwdata = $urandom;

      // Sample the response for the coming edge
      sample_ready = hreadyout;
      sample_resp = hresp;
      sample_rdata = hrdata;
      sampled = 1;
      if (data_busy && !hreadyout) begin
        if (hresp) data_response.error_first_cycle = 1;
        else data_response.waits++;
        if (data_response.waits > LONGEST_WAIT) begin
          protocol_error($sformatf("no response to 0x%04h after %0d cycles", data_request.address, LONGEST_WAIT));
          data_response.dropped = 1;
          finish(data_number, data_response);
          data_busy = 0;
        end
      end
      if (!data_busy && !hreadyout) protocol_error("HREADYOUT low with no transfer in its data phase");
    end
  end

  // Caller interface

  function automatic int submit(request_t request);
    int number;
    number = next_number;
    next_number++;
    pending.push_back(request);
    pending_number.push_back(number);
    return number;
  endfunction

  task automatic wait_for(int number, output response_t response);
    while (!finished.exists(number)) @(negedge hclk);
    response = finished[number];
    finished.delete(number);
  endtask

  task automatic transfer(input request_t request, output response_t response);
    int number;
    number = submit(request);
    wait_for(number, response);
  endtask

  // Back-to-back transfers, one address phase after another
  task automatic pipeline(input request_t requests[$], output response_t responses[$]);
    int numbers[$];
    response_t response;
    responses.delete();
    foreach (requests[i]) numbers.push_back(submit(requests[i]));
    foreach (numbers[i]) begin
      wait_for(numbers[i], response);
      responses.push_back(response);
    end
  endtask

  function automatic bit idle();
    return pending.size() == 0 && !address_busy && !data_busy;
  endfunction

  task automatic raw_begin();
    while (!idle()) @(negedge hclk);
    raw_mode = 1;
  endtask

  task automatic raw_drive(request_t request);
    drive_request(request);
  endtask

  task automatic raw_idle();
    drive_idle();
  endtask

  task automatic raw_data(bit [31:0] data);
    hwdata = data;
  endtask

  task automatic raw_end();
    @(negedge hclk);
    drive_idle();
    raw_mode = 0;
  endtask

endmodule

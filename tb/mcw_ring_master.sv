// Register ring master
`timescale 1ns/1ps

module mcw_ring_master
  import mcw_model_pkg::write_echo;
(
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  typedef struct {
    bit reset_n;
    bit valid;
    bit [31:0] data;
  } slot_t;

  typedef struct {
    longint cycle;
    logic [31:0] data;
  } word_t;

  longint cycle;
  int errors;
  slot_t slots [$];
  word_t received [$];

  // reset window of the ring domain, in ring cycles
  longint reset_fall;
  longint reset_rise;
  bit reset_seen;
  bit reset_released;

  // one request at a time, served by the clocked block below
  bit request_pending;
  bit request_busy;
  bit request_write;
  bit [15:0] request_address;
  bit [31:0] request_data;
  int request_timeout;
  longint request_start;
  longint request_quiet_until;
  bit response_done;
  bit response_ok;
  bit [1:0] response_status;
  logic [31:0] response_data;

  initial begin
    cycle = 0;
    errors = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    reset_fall = 0;
    reset_rise = 0;
    reset_seen = 0;
    reset_released = 0;
    request_pending = 0;
    request_busy = 0;
    request_write = 0;
    request_address = '0;
    request_data = '0;
    request_timeout = 0;
    request_start = 0;
    request_quiet_until = 0;
    response_done = 0;
    response_ok = 0;
    response_status = '0;
    response_data = '0;
  end

  function void fail(string message);
    errors++;
    $display("MISMATCH at ring cycle %0d: %s", cycle, message);
  endfunction

  // Sample and drive on the falling edge, away from the node's own edge
  always @(negedge ring_clk) begin
    slot_t slot;
    cycle = cycle + 1;

    if (ring_rst_n && ring_out_valid === 1'b1) begin
      word_t word;
      word.cycle = cycle;
      word.data = ring_out_data;
      received.push_back(word);
    end

    // ring outputs during and after a ring reset
    if (reset_seen) begin
      if ((!ring_rst_n && cycle >= reset_fall + 3) || (ring_rst_n && cycle <= reset_rise + 1))
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not low around a ring reset");
      if (ring_rst_n && cycle > reset_rise + 1 && $isunknown(ring_out_valid))
        fail("ring_out_valid unknown after reset");
    end

    serve();

    if (slots.size() > 0) begin
      slot = slots.pop_front();
    end else begin
      slot.reset_n = reset_released;
      slot.valid = 0;
      slot.data = {16'hA5A5, cycle[15:0]};
    end
    if (ring_rst_n && !slot.reset_n) reset_fall = cycle;
    if (!ring_rst_n && slot.reset_n) begin
      reset_rise = cycle;
      reset_seen = 1;
    end
    ring_rst_n = slot.reset_n;
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
  end

  function void push_slot(input bit reset_n, input bit valid, input bit [31:0] data);
    slot_t slot;
    slot.reset_n = reset_n;
    slot.valid = valid;
    slot.data = data;
    slots.push_back(slot);
  endfunction

  task automatic push(input bit reset_n, input bit valid, input bit [31:0] data);
    push_slot(reset_n, valid, data);
  endtask

  task automatic wait_sent();
    while (slots.size() != 0) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Hold the ring reset for some cycles
  task automatic reset(input int low_cycles);
    repeat (low_cycles) push(0, 0, 32'd0);
  endtask

  function automatic bit [31:0] header(input bit request, input bit write, input bit [5:0] hop,
                                       input bit [1:0] status, input bit [15:0] address);
    return {request, write, hop, 6'd0, status, address};
  endfunction

  // Request state machine, run once a ring cycle
  function void serve();
    word_t head;
    word_t body;
    if (request_pending && !request_busy) begin
      received.delete();
      push_slot(1, 1, header(1, request_write, 6'd0, 2'd0, request_address));
      push_slot(1, 1, request_write ? request_data : 32'd0);
      request_busy = 1;
      request_start = cycle;
      request_quiet_until = 0;
      return;
    end
    if (!request_busy) return;
    if (request_quiet_until != 0) begin
      if (cycle < request_quiet_until) return;
      if (received.size() != 2)
        fail($sformatf("%0d words after the response to 0x%04h", received.size() - 2, request_address));
      received.delete();
      request_busy = 0;
      request_pending = 0;
      response_done = 1;
      return;
    end
    if (received.size() >= 2) begin
      head = received[0];
      body = received[1];
      if (head.data[31] !== 1'b0)
        fail($sformatf("request word 0x%08h came back instead of a response", head.data));
      if (body.cycle != head.cycle + 1) fail("response words not in consecutive cycles");
      if (head.data[30] != request_write || head.data[15:0] != request_address || head.data[29:24] != 0 ||
          head.data[23:18] != 0)
        fail($sformatf("response header 0x%08h to %s of 0x%04h", head.data, request_write ? "write" : "read",
                       request_address));
      response_status = head.data[17:16];
      response_data = body.data;
      if (request_write && response_status == 0 && body.data !== write_echo(request_address, request_data))
        fail($sformatf("write of 0x%08h to 0x%04h answered with data 0x%08h, expected 0x%08h", request_data,
                       request_address, body.data, write_echo(request_address, request_data)));
      response_ok = 1;
      request_quiet_until = cycle + 4;
    end else if (cycle >= request_start + request_timeout) begin
      response_ok = 0;
      received.delete();
      request_busy = 0;
      request_pending = 0;
      response_done = 1;
    end
  endfunction

  // Send one request and wait for its response frame
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data,
                        input int timeout, output bit [1:0] status, output logic [31:0] read_data,
                        output bit ok);
    request_write = write;
    request_address = address;
    request_data = data;
    request_timeout = timeout;
    response_done = 0;
    response_ok = 0;
    response_status = '0;
    response_data = '0;
    request_pending = 1;
    while (!response_done) @(posedge ring_clk);
    status = response_status;
    read_data = response_data;
    ok = response_ok;
  endtask

endmodule

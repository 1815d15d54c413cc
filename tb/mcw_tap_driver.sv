// TAP driver
`timescale 1ns/1ps

module mcw_tap_driver (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  typedef struct {
    bit reset_n;
    bit mode;
    bit data;
    bit capture;
  } step_t;

  step_t steps [$];
  step_t current;
  bit captured [$];
  int state;
  bit state_known;
  int errors;
  longint cycle;
  realtime update_time;

  initial begin
    trst_n = 0;
    tms = 1;
    tdi = 0;
    current.reset_n = 0;
    current.mode = 1;
    current.data = 0;
    current.capture = 0;
    state = TEST_LOGIC_RESET;
    state_known = 0;
    errors = 0;
    cycle = 0;
    update_time = 0;
  end

  function void fail(string message);
    errors++;
    $display("MISMATCH at TCK cycle %0d: %s", cycle, message);
  endfunction

  function automatic int next_state(int from, bit mode);
    case (from)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Drive on the falling edge
  always @(negedge tck) begin
    if (trst_n && state == UPDATE_DR) update_time = $realtime;
    if (steps.size() > 0) begin
      current = steps.pop_front();
    end else begin
      current.reset_n = trst_n;
      current.mode = tms;
      current.data = 0;
      current.capture = 0;
    end
    trst_n = current.reset_n;
    tms = current.mode;
    tdi = current.data;
  end

  // Sample tdo and follow the TAP state on the rising edge
  always @(posedge tck) begin
    cycle = cycle + 1;
    if (!trst_n) begin
      state = TEST_LOGIC_RESET;
      state_known = 1;
    end else if (state_known) begin
      if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %0d)", tdo, state));
      if (current.capture) captured.push_back(tdo);
      state = next_state(state, tms);
    end
  end

  task automatic push(input bit reset_n, input bit mode, input bit data, input bit capture);
    step_t step;
    step.reset_n = reset_n;
    step.mode = mode;
    step.data = data;
    step.capture = capture;
    steps.push_back(step);
  endtask

  task automatic wait_done();
    while (steps.size() != 0) @(posedge tck);
    @(negedge tck);
  endtask

  // Reset steps: low for some cycles, then five cycles of tms high, then Run-Test/Idle
  task automatic push_reset(input int low_cycles);
    repeat (low_cycles) push(0, 1, 0, 0);
    repeat (5) push(1, 1, 0, 0);
    push(1, 0, 0, 0);
  endtask

  task automatic reset(input int low_cycles);
    push_reset(low_cycles);
    wait_done();
  endtask

  task automatic idle(input int count);
    repeat (count) push(1, 0, 0, 0);
    wait_done();
  endtask

  task automatic shift_ir(input bit [3:0] instruction, output bit [3:0] capture);
    captured.delete();
    push(1, 1, 0, 0);
    push(1, 1, 0, 0);
    push(1, 0, 0, 0);
    push(1, 0, 0, 0);
    for (int i = 0; i < 4; i++) push(1, i == 3, instruction[i], 1);
    push(1, 1, 0, 0);
    push(1, 0, 0, 0);
    wait_done();
    capture = '0;
    for (int i = 0; i < 4; i++) capture[i] = captured[i];
  endtask

  // Shift a data register, least significant bit first, from and back to Run-Test/Idle
  task automatic push_dr(input bit [63:0] data, input int length);
    captured.delete();
    push(1, 1, 0, 0);
    push(1, 0, 0, 0);
    push(1, 0, 0, 0);
    for (int i = 0; i < length; i++) push(1, i == length - 1, data[i], 1);
    push(1, 1, 0, 0);
    push(1, 0, 0, 0);
  endtask

  // Enter Shift-DR and shift some bits, leaving the TAP there
  task automatic push_dr_partial(input int length);
    push(1, 1, 0, 0);
    push(1, 0, 0, 0);
    push(1, 0, 0, 0);
    repeat (length) push(1, 0, 0, 0);
  endtask

  task automatic shift_dr(input bit [63:0] data, input int length, output bit [63:0] capture);
    push_dr(data, length);
    wait_done();
    capture = '0;
    for (int i = 0; i < length && i < captured.size(); i++) capture[i] = captured[i];
  endtask

endmodule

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
  logic captured [$];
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

  task automatic shift_ir(input bit [3:0] instruction, output logic [3:0] capture);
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

  task automatic shift_dr(input bit [63:0] data, input int length, output logic [63:0] capture);
    push_dr(data, length);
    wait_done();
    capture = '0;
    for (int i = 0; i < length && i < captured.size(); i++) capture[i] = captured[i];
  endtask

  // Memory test sequence for the tester
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [31:0] IDCODE_VALUE = mcw_revision_pkg::IDCODE_VALUE;
  localparam int BIST_RESET_LOW = 5;
  // The request edge comes 213 tck cycles before the status capture, against 155 needed at 850 MHz.
  localparam int BIST_WAIT = 200;
  localparam int BIST_START_STEP = 5;
  localparam int BIST_STATUS_STEP = 8;

  typedef enum int {STEP_RESET, STEP_IR, STEP_DR, STEP_IDLE} action_t;

  typedef struct {
    action_t action;
    bit [3:0] instruction;
    int length;
    bit [31:0] data;
    bit [31:0] expected;
  } bist_step_t;

  bist_step_t bist_steps [$];
  logic [15:0] bist_status;
  event bist_started;

  function automatic bist_step_t make_step(action_t action, bit [3:0] instruction, int length, bit [31:0] data,
                                           bit [31:0] expected);
    bist_step_t step;
    step.action = action;
    step.instruction = instruction;
    step.length = length;
    step.data = data;
    step.expected = expected;
    return step;
  endfunction

  // Build the tester's ten steps
  function automatic void bist_program(bit [13:0] fails = 14'd0);
    bist_steps.delete();
    bist_steps.push_back(make_step(STEP_RESET, IR_IDCODE, BIST_RESET_LOW, 0, 0));
    bist_steps.push_back(make_step(STEP_DR, IR_IDCODE, 32, 0, IDCODE_VALUE));
    bist_steps.push_back(make_step(STEP_IR, IR_MBIST_CTRL, 4, IR_MBIST_CTRL, 4'b0001));
    bist_steps.push_back(make_step(STEP_DR, IR_MBIST_CTRL, 1, 0, 0));
    bist_steps.push_back(make_step(STEP_DR, IR_MBIST_CTRL, 1, 1, 0));
    bist_steps.push_back(make_step(STEP_IR, IR_MBIST_STATUS, 4, IR_MBIST_STATUS, 4'b0001));
    bist_steps.push_back(make_step(STEP_IDLE, IR_MBIST_STATUS, BIST_WAIT, 0, 0));
    bist_steps.push_back(make_step(STEP_DR, IR_MBIST_STATUS, 16, 0, 32'h4000 | 32'(fails)));
    bist_steps.push_back(make_step(STEP_IR, IR_MBIST_CTRL, 4, IR_MBIST_CTRL, 4'b0001));
    bist_steps.push_back(make_step(STEP_DR, IR_MBIST_CTRL, 1, 0, 1));
  endfunction

  function automatic string instruction_name(bit [3:0] instruction);
    case (instruction)
      IR_IDCODE: return "IDCODE";
      IR_MBIST_CTRL: return "MBIST_CTRL";
      IR_MBIST_STATUS: return "MBIST_STATUS";
      default: return "BYPASS";
    endcase
  endfunction

  // Macro behind each fail bit of MBIST_STATUS
  function automatic string macro_name(int index);
    case (index)
      0: return "u_buf0_lo";
      1: return "u_buf0_hi";
      2: return "u_buf1_lo";
      3: return "u_buf1_hi";
      4: return "u_buf2_lo";
      5: return "u_buf2_hi";
      6: return "u_buf3_lo";
      7: return "u_buf3_hi";
      8: return "u_l1_lo";
      9: return "u_l1_hi";
      10: return "u_l2";
      11: return "u_cnt1";
      12: return "u_cnt2_even";
      13: return "u_cnt2_odd";
      default: return "none";
    endcase
  endfunction

  function automatic string macro_role(int index);
    if (index < 8) return $sformatf("cell buffer bank %0d, %s half", index / 2, index % 2 ? "high" : "low");
    case (index)
      8: return "level-1 table, copies 0 and 1";
      9: return "level-1 table, copies 2 and 3";
      10: return "level-2 table";
      11: return "level-1 counts";
      12: return "level-2 counts, even handles";
      13: return "level-2 counts, odd handles";
      default: return "none";
    endcase
  endfunction

  // TMS from Run-Test/Idle back to it, one value a TCK cycle, with 0*N for N cycles of 0
  function automatic string tms_path(bist_step_t step);
    case (step.action)
      STEP_RESET: return $sformatf("1*%0d 0", step.length + 5);
      STEP_IR: return "1 1 0 0 0 0 0 1 1 0";
      STEP_DR: return step.length == 1 ? "1 0 0 1 1 0" : $sformatf("1 0 0 0*%0d 1 1 0", step.length - 1);
      default: return $sformatf("0*%0d", step.length);
    endcase
  endfunction

  function automatic int step_cycles(bist_step_t step);
    case (step.action)
      STEP_RESET: return step.length + 6;
      STEP_IR: return 10;
      STEP_DR: return step.length + 5;
      default: return step.length;
    endcase
  endfunction

  function automatic string register_value(int length, bit [31:0] value);
    string text;
    case (length)
      1: return $sformatf("%0d", value[0]);
      4: return $sformatf("%b", value[3:0]);
      16: text = $sformatf("%04h", value[15:0]);
      default: text = $sformatf("%08h", value);
    endcase
    return {"0x", text.toupper()};
  endfunction

  // One row of the sequence as the interface document tabulates it
  function automatic string step_row(int index);
    bist_step_t step;
    string operation;
    string shifted;
    step = bist_steps[index];
    case (step.action)
      STEP_RESET: operation = $sformatf("TAP reset, trst_n low for the first %0d cycles", step.length);
      STEP_IR: operation = "Scan IR";
      STEP_DR: operation = index + 1 == BIST_START_STEP ? "Scan DR, Update-DR starts memory test" : "Scan DR";
      default: operation = "Wait in Run-Test/Idle";
    endcase
    if (step.action == STEP_IR || step.action == STEP_DR)
      shifted = $sformatf("%0d | %s | %s", step.length, register_value(step.length, step.data),
                          register_value(step.length, step.expected));
    else
      shifted = " |  | ";
    return $sformatf("%0d | %s | %s | %s | %0d | %s", index + 1, operation, instruction_name(step.instruction),
                     shifted, step_cycles(step), tms_path(step));
  endfunction

  // Play the sequence and compare every captured register, with the fail bits expected in step 8
  task automatic run_bist(output int faults, input bit [13:0] fails = 14'd0);
    logic [3:0] ir;
    logic [63:0] out;
    bist_step_t step;
    faults = 0;
    bist_status = '0;
    bist_program(fails);
    foreach (bist_steps[i]) begin
      step = bist_steps[i];
      case (step.action)
        STEP_RESET: begin
          $display("tap: step %0d, TAP reset, trst_n low for %0d cycles", i + 1, step.length);
          reset(step.length);
          out = '0;
        end
        STEP_IR: begin
          $display("tap: step %0d, load %s (%b)", i + 1, instruction_name(step.instruction), step.instruction);
          shift_ir(step.instruction, ir);
          out = {60'd0, ir};
        end
        STEP_DR: begin
          $display("tap: step %0d, %s, shift %0d bit%s of 0x%0h", i + 1, instruction_name(step.instruction),
                   step.length, step.length == 1 ? "" : "s", step.data);
          shift_dr({32'd0, step.data}, step.length, out);
        end
        default: begin
          $display("tap: step %0d, Run-Test/Idle for %0d cycles", i + 1, step.length);
          idle(step.length);
          out = '0;
        end
      endcase
      if (i + 1 == BIST_START_STEP) -> bist_started;
      if (i + 1 == BIST_STATUS_STEP) begin
        bist_status = out[15:0];
        $display("tap: status 0x%04h, running %b, done %b, fail bits 0x%04h", bist_status, bist_status[15],
                 bist_status[14], bist_status[13:0]);
        for (int bit_index = 0; bit_index < 14; bit_index++)
          if (bist_status[bit_index] !== 1'b0)
            $display("tap: macro %s failed (fail bit %0d, %s)", macro_name(bit_index), bit_index,
                     macro_role(bit_index));
      end
      if (step.action != STEP_RESET && step.action != STEP_IDLE && out[31:0] !== step.expected) begin
        faults++;
        fail($sformatf("step %0d captured 0x%0h, expected 0x%0h", i + 1, out[31:0], step.expected));
      end
    end
  endtask

endmodule

// Test access port

module mcw_tap (
  input         tck,
  input         tck_rst_n,
  input         tms,
  input         tdi,
  output        tdo,
  input         test_enable,
  output        mbist_request,
  input  [15:0] mbist_status
);

  localparam TEST_LOGIC_RESET = 4'd0;
  localparam RUN_TEST_IDLE    = 4'd1;
  localparam SELECT_DR        = 4'd2;
  localparam CAPTURE_DR       = 4'd3;
  localparam SHIFT_DR         = 4'd4;
  localparam EXIT1_DR         = 4'd5;
  localparam PAUSE_DR         = 4'd6;
  localparam EXIT2_DR         = 4'd7;
  localparam UPDATE_DR        = 4'd8;
  localparam SELECT_IR        = 4'd9;
  localparam CAPTURE_IR       = 4'd10;
  localparam SHIFT_IR         = 4'd11;
  localparam EXIT1_IR         = 4'd12;
  localparam PAUSE_IR         = 4'd13;
  localparam EXIT2_IR         = 4'd14;
  localparam UPDATE_IR        = 4'd15;

  localparam IDCODE       = 4'b0001;
  localparam MBIST_CTRL   = 4'b1000;
  localparam MBIST_STATUS = 4'b1001;

  localparam IDCODE_PART = 28'h4D43001;
  localparam VERSION     = 4'hC;

  wire tap_clk;
  wire done_sync;
  wire [3:0] version;
  wire running_sync;

  reg [3:0]  state;
  reg [3:0]  next_state;
  reg [3:0]  instruction_shift;
  reg [3:0]  instruction;
  reg [31:0] data_shift;
  reg        request;
  reg        done_held;
  reg [13:0] fail_held;
  reg        tdo_out;

  // Clock the TAP behind an open gate
  // The tdo register stays on the ungated branch, so its clock arrives
  // ahead of the other TAP registers and leaves room for the output budget.
  clock_gate u_tap_gate (
    .clk         (tck),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  // Compute the next controller state
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tap_clk) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Capture, shift and update the instruction
  always @(posedge tap_clk) begin
    if (!tck_rst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always @(posedge tap_clk) begin
    if (!tck_rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Bring the memory test status into the TCK domain
  // Done and running are synchronized. The fail bits are stable once done
  // is set, so they are taken once, as the synchronized done rises, and
  // shown unchanged while done is shown.
  sync_2ff u_done_sync (
    .clk   (tap_clk),
    .rst_n (tck_rst_n),
    .d     (mbist_status[14]),
    .q     (done_sync)
  );

  sync_2ff u_running_sync (
    .clk   (tap_clk),
    .rst_n (tck_rst_n),
    .d     (mbist_status[15]),
    .q     (running_sync)
  );

  always @(posedge tap_clk) begin
    if (!tck_rst_n) begin
      done_held <= 1'b0;
    end else begin
      done_held <= done_sync;
    end
  end

  always @(posedge tap_clk) begin
    if (!tck_rst_n) begin
      fail_held <= 14'd0;
    end else if (done_sync && !done_held) begin
      fail_held <= mbist_status[13:0];
    end
  end

  // Drive the metal revision from tie cells
  revision_tie #(
    .WIDTH (4),
    .VALUE (VERSION)
  ) u_version (
    .value (version)
  );

  wire [15:0] status_capture = {running_sync, done_held, done_held ? fail_held : 14'd0};

  // Capture and shift the selected data register
  always @(posedge tap_clk) begin
    if (!tck_rst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= {version, IDCODE_PART};
        MBIST_CTRL:   data_shift <= {31'd0, request};
        MBIST_STATUS: data_shift <= {16'd0, status_capture};
        default:      data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       data_shift <= {tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift[15:0] <= {tdi, data_shift[15:1]};
        default:      data_shift[0] <= tdi;
      endcase
    end
  end

  // Update the start request
  always @(posedge tap_clk) begin
    if (!tck_rst_n || state == TEST_LOGIC_RESET) begin
      request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      request <= data_shift[0];
    end
  end

  // Drive tdo from the falling edge
  always @(negedge tck) begin
    if (!tck_rst_n) begin
      tdo_out <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo_out <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo_out <= instruction_shift[0];
    end else begin
      tdo_out <= 1'b0;
    end
  end

  assign tdo = tdo_out;
  assign mbist_request = request;

endmodule

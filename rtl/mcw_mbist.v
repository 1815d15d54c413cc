// March C- memory test engine

module mcw_mbist (
  input         core_clk,
  input         core_rst_n,
  input         test_mode,
  input         test_enable,
  input         mbist_request,
  output        mbist_running,
  output        mbist_start,
  output [15:0] mbist_status,
  output        bist_active,
  output        bist_ce,
  output        bist_we,
  output [7:0]  bist_addr,
  output        bist_data,
  output        bist_check,
  output        bist_expect,
  output        bist_clear,
  input  [13:0] bist_fail
);

  wire free_clk;
  wire engine_clk;
  wire request_sync;
  wire start;
  wire engine_enable;

  reg       request_last;
  reg       running;
  reg       done;
  reg       start_pulse;
  reg       sequencing;
  reg [2:0] element;
  reg [7:0] address;
  reg       second;
  reg [1:0] drain;
  reg       out_active;
  reg       out_ce;
  reg       out_we;
  reg [7:0] out_addr;
  reg       out_data;
  reg       out_check;
  reg       out_expect;
  reg       out_clear;

  // Clock the request crossing freely and the engine only while it runs
  clock_gate u_free_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (free_clk)
  );

  clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // Synchronize the TAP request
  // The stages and the edge register all reset to 1, so only a low level
  // that has passed through from the TAP can arm a start. A request that is
  // high from power-up or across a core reset starts nothing.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (free_clk),
    .rst_n (core_rst_n),
    .d     (mbist_request),
    .q     (request_sync)
  );

  always @(posedge free_clk) begin
    if (!core_rst_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_sync;
    end
  end

  // Clear the fail bits at a start and in the test-mode reset
  // A functional core reset leaves them, because the TAP may be loading them as done falls.
  // The test-mode reset brings every collar register to a known state through this pulse and
  // the idle collar bus.
  always @(posedge free_clk) begin
    out_clear <= (!core_rst_n && test_mode) || start;
  end

  assign start = request_sync && !request_last && !running;
  assign engine_enable = !core_rst_n || running || start;

  // Decode the operation of the current step
  // Elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0.
  wire two_operations = (element != 3'd0) && (element != 3'd5);
  wire operation_write = (element == 3'd0) || second;
  wire operation_data = second && element[0];
  wire operation_expect = two_operations && !element[0];
  wire descending = (element == 3'd3) || (element == 3'd4);
  wire last_address = (address == 8'd255);
  wire last_step = (element == 3'd5) && last_address;

  // Run and finish
  // The collars let go of the macros a cycle before running falls, so a
  // functional access made right after running falls is never overridden.
  always @(posedge engine_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      start_pulse <= 1'b0;
      sequencing <= 1'b0;
      drain <= 2'd0;
    end else begin
      start_pulse <= start;
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        sequencing <= 1'b1;
        drain <= 2'd0;
      end else if (sequencing) begin
        if (last_step) begin
          sequencing <= 1'b0;
        end
      end else if (running) begin
        drain <= drain + 2'd1;
        if (drain == 2'd2) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Step through the elements
  always @(posedge engine_clk) begin
    if (!core_rst_n || start) begin
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (sequencing) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        address <= address + 8'd1;
        if (last_address) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Register the collar bus
  always @(posedge engine_clk) begin
    if (!core_rst_n) begin
      out_active <= 1'b0;
      out_ce <= 1'b0;
      out_check <= 1'b0;
    end else begin
      out_active <= sequencing;
      out_ce <= sequencing;
      out_check <= sequencing && !operation_write;
    end
  end

  always @(posedge engine_clk) begin
    if (!core_rst_n) begin
      out_we <= 1'b0;
      out_addr <= 8'd0;
      out_data <= 1'b0;
      out_expect <= 1'b0;
    end else if (sequencing) begin
      out_we <= operation_write;
      out_addr <= descending ? ~address : address;
      out_data <= operation_data;
      out_expect <= operation_expect;
    end
  end

  assign mbist_running = running;
  assign mbist_start = start_pulse;
  assign mbist_status = {running, done, bist_fail};

  assign bist_active = out_active;
  assign bist_ce = out_ce;
  assign bist_we = out_we;
  assign bist_addr = out_addr;
  assign bist_data = out_data;
  assign bist_check = out_check;
  assign bist_expect = out_expect;
  assign bist_clear = out_clear;

endmodule

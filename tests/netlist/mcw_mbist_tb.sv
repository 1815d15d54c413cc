// Memory test testbench through the TAP
`timescale 1ns/1ps

module mcw_mbist_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int CYCLE_LIMIT = 50000;
  localparam bit [31:0] IDCODE_VALUE = 32'h14D43001;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;

  logic core_clk;
  logic ring_clk;
  logic tck;
  logic core_rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  wire cell_ready;
  wire rel_ready;
  wire desc_valid;
  wire [63:0] desc_data;
  wire rd_ready;
  wire rd_data_valid;
  wire [255:0] rd_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  mcw dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cell_valid(1'b0),
    .cell_ready(cell_ready),
    .cell_sop(1'b0),
    .cell_eop(1'b0),
    .cell_group(8'd0),
    .cell_data(256'd0),
    .rel_valid(1'b0),
    .rel_ready(rel_ready),
    .rel_data(32'd0),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(1'b0),
    .rd_valid(1'b0),
    .rd_ready(rd_ready),
    .rd_handle(9'd0),
    .rd_beat(1'b0),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 0;
    #7;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // Count core cycles and watch the ports while memory test holds them
  longint cycle;
  longint ports_low_from;
  longint ports_low_until;
  bit watch_ports;

  initial begin
    cycle = 0;
    ports_low_from = -1;
    ports_low_until = -1;
    watch_ports = 0;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (watch_ports) begin
      if (ports_low_from < 0 && rd_ready === 1'b0) ports_low_from = cycle;
      if (ports_low_from >= 0 && ports_low_until < 0 && rd_ready === 1'b1) ports_low_until = cycle;
    end
  end

  // TAP steps: drive on the falling edge, read tdo on the rising edge
  task automatic step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int count);
    logic out;
    repeat (count) step(0, 0, out);
  endtask

  // From Run-Test/Idle through a shift of the instruction register and back
  task automatic shift_ir(input bit [3:0] instruction, output logic [3:0] captured);
    logic out;
    step(1, 0, out);
    step(1, 0, out);
    step(0, 0, out);
    step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    step(1, 0, out);
    step(0, 0, out);
  endtask

  // From Run-Test/Idle through a shift of a data register and back, least significant bit first
  task automatic shift_dr(input bit [31:0] data, input int length, output logic [31:0] captured);
    logic out;
    captured = '0;
    step(1, 0, out);
    step(0, 0, out);
    step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    step(1, 0, out);
    step(0, 0, out);
  endtask

  initial begin
    logic [3:0] ir;
    logic [31:0] captured;
    logic [15:0] status;
    longint start_cycle;
    longint done_cycle;
    int polls;
    int failures;

    failures = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;

    // Reset every domain, then give five TCK cycles with tms high
    repeat (8) @(negedge tck);
    core_rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    for (int i = 0; i < 5; i++) step(1, 0, captured[0]);
    idle(4);
    $display("mbist: reset done at core cycle %0d", cycle);

    // Read IDCODE
    shift_ir(IR_IDCODE, ir);
    shift_dr(32'd0, 32, captured);
    $display("mbist: instruction register captured %b, IDCODE 0x%08h", ir, captured);
    if (ir !== 4'b0001) begin
      $display("mbist: the instruction register captured %b, expected 0001", ir);
      failures++;
    end
    if (captured !== IDCODE_VALUE) begin
      $display("mbist: IDCODE reads 0x%08h, expected 0x%08h", captured, IDCODE_VALUE);
      failures++;
    end

    // Request low, then high: Update-DR of the second shift starts the test
    shift_ir(IR_MBIST_CTRL, ir);
    shift_dr(32'd0, 1, captured);
    watch_ports = 1;
    shift_dr(32'd1, 1, captured);
    start_cycle = cycle;
    $display("mbist: start requested at core cycle %0d", start_cycle);

    // Poll the status until done
    shift_ir(IR_MBIST_STATUS, ir);
    status = '0;
    polls = 0;
    done_cycle = -1;
    while (done_cycle < 0 && cycle - start_cycle <= CYCLE_LIMIT + 1000) begin
      shift_dr(32'd0, 16, captured);
      status = captured[15:0];
      polls++;
      if ($isunknown(status)) begin
        $display("mbist: status 0x%04h has unknown bits at core cycle %0d", status, cycle);
        failures++;
        break;
      end
      if (status[14]) done_cycle = cycle;
      else if (polls % 10 == 0) $display("mbist: running at core cycle %0d, status 0x%04h", cycle, status);
    end

    // Judge the result
    if (done_cycle < 0) begin
      $display("mbist: not done after %0d core cycles, status 0x%04h", cycle - start_cycle, status);
      failures++;
    end else begin
      $display("mbist: done after at most %0d core cycles (%0d polls), status 0x%04h",
               done_cycle - start_cycle, polls, status);
      if (ports_low_from >= 0 && ports_low_until >= 0)
        $display("mbist: ports held for %0d core cycles", ports_low_until - ports_low_from);
      else begin
        $display("mbist: the ports were not seen low and high again");
        failures++;
      end
      if (status[15]) begin
        $display("mbist: running is still set with done");
        failures++;
      end
      for (int i = 0; i < 14; i++) if (status[i]) $display("mbist: macro %0d failed", i);
      if (status[13:0] != 0) begin
        $display("mbist: fail bits 0x%04h", status[13:0]);
        failures++;
      end
      if (done_cycle - start_cycle > CYCLE_LIMIT) begin
        $display("mbist: %0d core cycles is above the limit of %0d", done_cycle - start_cycle, CYCLE_LIMIT);
        failures++;
      end
    end

    // Drop the request
    shift_ir(IR_MBIST_CTRL, ir);
    shift_dr(32'd0, 1, captured);

    if (failures == 0) begin
      $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
      $display("mbist: PASS, 14 macros, done within %0d core cycles", done_cycle - start_cycle);
      $finish(0);
    end else begin
      $display("mbist: FAIL, %0d faults", failures);
      $fatal(1, "memory test failed");
    end
  end

endmodule

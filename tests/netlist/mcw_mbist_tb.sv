// Memory test testbench through the TAP
`timescale 1ns/1ps

module mcw_mbist_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int CYCLE_LIMIT = 50000;

  logic core_clk;
  logic ring_clk;
  logic tck;
  logic core_rst_n;
  logic ring_rst_n;
  wire trst_n;
  wire tms;
  wire tdi;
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

  mcw_tap_driver tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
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

  // Count core cycles and time the ports that memory test holds
  longint cycle;
  longint start_cycle;
  longint ports_low_from;
  longint ports_low_until;

  initial begin
    cycle = 0;
    start_cycle = -1;
    ports_low_from = -1;
    ports_low_until = -1;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (start_cycle >= 0) begin
      if (ports_low_from < 0 && rd_ready === 1'b0) ports_low_from = cycle;
      if (ports_low_from >= 0 && ports_low_until < 0 && rd_ready === 1'b1) ports_low_until = cycle;
    end
  end

  initial begin
    @(tap.bist_started);
    start_cycle = cycle - longint'(($realtime - tap.update_time) / CORE_PERIOD);
    $display("mbist: start requested at core cycle %0d", start_cycle);
  end

  initial begin
    int faults;
    int failures;
    string failed;
    failures = 0;
    failed = "";

    // Reset the core and the ring, then let the sequence reset the TAP
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (8) @(negedge tck);
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (4) @(negedge tck);
    $display("mbist: core and ring reset done at core cycle %0d", cycle);

    tap.run_bist(faults);

    // Judge the ports and the status
    if (ports_low_from < 0 || ports_low_until < 0) begin
      $display("mbist: rd_ready was not seen low and high again");
      failures++;
    end else begin
      $display("mbist: ports held for %0d core cycles, back %0d core cycles after the start", ports_low_until -
               ports_low_from, ports_low_until - start_cycle);
      if (ports_low_until - start_cycle > CYCLE_LIMIT) begin
        $display("mbist: %0d core cycles is above the limit of %0d", ports_low_until - start_cycle, CYCLE_LIMIT);
        failures++;
      end
    end
    for (int i = 0; i < 14; i++) if (tap.bist_status[i] !== 1'b0) failed = {failed, " ", tap.macro_name(i)};
    if (faults != 0 || tap.errors != 0) begin
      $display("mbist: %0d step%s of the sequence captured the wrong value", faults, faults == 1 ? "" : "s");
      failures++;
    end

    if (failures == 0) begin
      $display("FIGURE mbist_cycles %0d", ports_low_until - start_cycle);
      $display("mbist: PASS, 14 macros, status 0x%04h, done within %0d core cycles", tap.bist_status,
               ports_low_until - start_cycle);
      $finish(0);
    end else begin
      $display("mbist: FAIL, status 0x%04h, failing macros:%s", tap.bist_status, failed == "" ? " none" : failed);
      $fatal(1, "memory test failed");
    end
  end

endmodule

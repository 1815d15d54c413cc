// Memory test failure testbench
`timescale 1ns/1ps

module mcw_mbist_fail_tb;

  // Clocks
  real period_ns;
  logic core_clk;
  logic ring_clk;
  logic tck;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    tck = 0;
    #7;
    forever #10 tck = ~tck;
  end

  // Design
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

  int errors;
  bit finished;
  bit stuck;

  function void fail(string message);
    errors++;
    $display("MISMATCH: %s", message);
  endfunction

  task automatic end_run();
    finished = 1;
    if (errors == 0 && tap.errors == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches, %0d in the TAP driver", errors, tap.errors);
      $finish(1);
    end
  endtask

  // Reset core and ring, then wait for the count unit
  task automatic reset_core();
    int waited;
    @(negedge core_clk);
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    waited = 0;
    while (rel_ready !== 1'b1 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (rel_ready !== 1'b1) fail("rel_ready did not rise after reset");
    repeat (4) @(posedge core_clk);
  endtask

  // Hold one read-data bit of a macro at the run's stuck value
  // Each path is written out, because a force takes no instance index.
  task automatic force_read_bit(input int index);
    case (index)
      3: force dut.u_buf1_hi.u_macro.rd_out[77] = stuck;
      9: force dut.u_l1_hi.u_macro.rd_out[50] = stuck;
      11: force dut.u_cnt1.u_macro.rdata_out[16] = stuck;
      12: force dut.u_cnt2_even.u_macro.rdata_out[3] = stuck;
      default: fail($sformatf("no forced bit for fail bit %0d", index));
    endcase
  endtask

  task automatic release_read_bit(input int index);
    case (index)
      3: release dut.u_buf1_hi.u_macro.rd_out[77];
      9: release dut.u_l1_hi.u_macro.rd_out[50];
      11: release dut.u_cnt1.u_macro.rdata_out[16];
      12: release dut.u_cnt2_even.u_macro.rdata_out[3];
      default: fail($sformatf("no forced bit for fail bit %0d", index));
    endcase
  endtask

  // Play the tester's sequence and judge the status against the expected fail bits
  task automatic run_sequence(input string label, input bit [13:0] fails);
    int faults;
    $display("mbist %s: expecting status 0x%04h", label, 16'h4000 | 16'(fails));
    tap.run_bist(faults, fails);
    if (faults != 0) fail($sformatf("%s: %0d steps of the sequence captured the wrong value", label, faults));
    if (tap.bist_status !== (16'h4000 | 16'(fails)))
      fail($sformatf("%s: status 0x%04h, expected 0x%04h", label, tap.bist_status, 16'h4000 | 16'(fails)));
    else
      $display("mbist %s: status 0x%04h as expected", label, tap.bist_status);
  endtask

  // Watchdog, about three times the run
  initial begin
    realtime limit_ns;
    limit_ns = 120000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    if (!finished) begin
      fail("watchdog expired");
      end_run();
    end
  end

  initial begin
    int macros [$];
    int stuck_value;
    errors = 0;
    finished = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    stuck_value = 1;
    void'($value$plusargs("stuck=%d", stuck_value));
    stuck = stuck_value != 0;

    // One instance of each macro type, by fail bit
    macros = '{3, 9, 11, 12};
    $display("run with read-data bits stuck at %0d, core clock %0.3f ns", stuck, period_ns);

    // Check a clean pass first
    reset_core();
    run_sequence("with no fault", 14'd0);

    // Fail one macro at a time
    foreach (macros[i]) begin
      $display("mbist: forcing a read-data bit of %s (%s) to %0d", tap.macro_name(macros[i]),
               tap.macro_role(macros[i]), stuck);
      reset_core();
      force_read_bit(macros[i]);
      run_sequence({tap.macro_name(macros[i]), " stuck"}, 14'(1) << macros[i]);
      release_read_bit(macros[i]);
    end

    // Check that the last release and a core reset leave no fail bit
    reset_core();
    run_sequence("after the release", 14'd0);

    end_run();
  end

endmodule

// Reset testbench for unknown outputs
`timescale 1ns/1ps

module mcw_reset_tb;

  localparam int CHAINS = 16;
  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real SHIFT_PERIOD = 10.0;

  // Clocks
  // In test mode all three clocks come from one shift clock, as on a tester.
  bit test_run;
  logic core_free;
  logic ring_free;
  logic tck_free;
  logic shift_clk;
  wire core_clk = test_run ? shift_clk : core_free;
  wire ring_clk = test_run ? shift_clk : ring_free;
  wire tck = test_run ? shift_clk : tck_free;

  initial begin
    core_free = 0;
    forever #(CORE_PERIOD / 2.0) core_free = ~core_free;
  end

  initial begin
    ring_free = 0;
    #3;
    forever #(RING_PERIOD / 2.0) ring_free = ~ring_free;
  end

  initial begin
    tck_free = 0;
    #7;
    forever #(TCK_PERIOD / 2.0) tck_free = ~tck_free;
  end

  initial begin
    shift_clk = 0;
    forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  // Design ports
  logic core_rst_n;
  logic ring_rst_n;
  logic trst_n;
  logic tms;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire cell_ready;
  wire rel_ready;
  wire desc_valid;
  wire [63:0] desc_data;
  wire rd_ready;
  wire rd_data_valid;
  wire [255:0] rd_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire tdo;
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
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Outputs watched in each domain, from a time on
  realtime core_from;
  realtime ring_from;
  realtime tck_from;
  int unknowns;
  int samples;

  initial begin
    core_from = -1;
    ring_from = -1;
    tck_from = -1;
    unknowns = 0;
    samples = 0;
  end

  function automatic void report(string name, logic value);
    if (!$isunknown(value)) return;
    unknowns++;
    if (unknowns <= 20) $display("reset: %s is unknown at %0.3f ns", name, $realtime);
  endfunction

  // Read the outputs half a period after each rising edge
  always @(posedge core_clk) begin
    #(CORE_PERIOD / 2.0);
    if (core_from >= 0 && $realtime >= core_from) begin
      samples++;
      report("cell_ready", cell_ready);
      report("rel_ready", rel_ready);
      report("rd_ready", rd_ready);
      report("desc_valid", desc_valid);
      report("rd_data_valid", rd_data_valid);
    end
  end

  always @(posedge ring_clk) begin
    #(RING_PERIOD / 4.0);
    if (ring_from >= 0 && $realtime >= ring_from) report("ring_out_valid", ring_out_valid);
  end

  // tdo moves on the falling edge of tck
  always @(posedge tck) begin
    if (tck_from >= 0 && $realtime >= tck_from) report("tdo", tdo);
  end

  // Pulse one reset pin, by default for eight cycles of its clock
  task automatic pulse(input string name, input realtime low_time = 0);
    realtime period;
    case (name)
      "core": period = test_run ? SHIFT_PERIOD : CORE_PERIOD;
      "ring": period = test_run ? SHIFT_PERIOD : RING_PERIOD;
      default: period = test_run ? SHIFT_PERIOD : TCK_PERIOD;
    endcase
    if (low_time == 0) low_time = 8 * period;
    $display("reset: %s reset low at %0.1f ns", name, $realtime);
    case (name)
      "core": core_rst_n = 0;
      "ring": ring_rst_n = 0;
      default: trst_n = 0;
    endcase

    // Read the outputs from the fourth cycle after the pin falls, as they must fall within three
    case (name)
      "core": if (core_from < 0) core_from = $realtime + 4 * period;
      "ring": if (ring_from < 0) ring_from = $realtime + 4 * period;
      default: if (tck_from < 0) tck_from = $realtime + 4 * period;
    endcase
    #(low_time);
    case (name)
      "core": core_rst_n = 1;
      "ring": ring_rst_n = 1;
      default: trst_n = 1;
    endcase
  endtask

  // Functional resets: all pins at power-up, then each pin alone while the others run
  // The power-up reset holds every pin for eight TCK cycles. A core reset that ends before the
  // TAP's has taken effect samples an unknown start request, and four states can't tell that
  // a request which only falls never starts memory test, so the ready outputs would read as
  // unknown until the next core reset.
  task automatic functional_run();
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    tms = 1;
    #50;
    fork
      pulse("core", 8 * TCK_PERIOD);
      pulse("ring", 8 * TCK_PERIOD);
      pulse("tap", 8 * TCK_PERIOD);
    join
    #2000;
    $display("reset: every domain reset at power-up");

    pulse("core");
    #500;
    pulse("ring");
    #500;
    pulse("tap");
    #500;
    $display("reset: each domain reset alone in turn");
  endtask

  // Test-mode reset: core_rst_n alone resets all three domains
  // The other reset pins are left unknown to show that nothing depends on them.
  task automatic test_mode_run();
    string path;
    int file;
    int chain;
    int length [CHAINS];
    int delay;
    int invert;
    int longest;
    logic observed [CHAINS][$];
    int flops_unknown;
    string names [int][int];
    int by_unit [string];

    test_run = 1;
    test_mode = 1;
    scan_en = 0;
    scan_in = 'x;
    core_rst_n = 1;
    ring_rst_n = 'x;
    trst_n = 'x;
    tms = 1;
    #50;
    pulse("core");
    if (ring_from < 0) ring_from = core_from;
    if (tck_from < 0) tck_from = core_from;
    #(100 * SHIFT_PERIOD);

    // Unload every chain with unknown scan inputs
    // The outputs are no longer read, since the shift fills the flops with unknowns.
    core_from = -1;
    ring_from = -1;
    tck_from = -1;
    if (!$value$plusargs("chains=%s", path)) return;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "reset: cannot read %s", path);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d %d", chain, length[i], delay, invert) != 4 || chain != i)
        $fatal(1, "reset: %s has no line for chain %0d", path, i);
      if (length[i] > longest) longest = length[i];
    end
    $fclose(file);

    // Read the flop names, to report unknown flops by name
    if ($value$plusargs("table=%s", path)) begin
      string header;
      string name;
      string master;
      int position;
      int inverted;
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "reset: cannot read %s", path);
      void'($fgets(header, file));
      while ($fscanf(file, "%d %d %s %s %d", chain, position, name, master, inverted) == 5)
        names[chain][position] = name;
      $fclose(file);
    end
    $display("reset: unloading %0d chains of up to %0d flops", CHAINS, longest);

    // Read a quarter period after each rising edge, so that the first reading is taken
    // before any shift
    // scan_en rises while the clock is low, after the falling edge, as the tester raises it.
    // Raised earlier, the falling-edge flop at the head of chain 0 would take scan_in before
    // the next flop had taken its own bit.
    @(posedge shift_clk);
    #(SHIFT_PERIOD / 4.0);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int i = 0; i < CHAINS; i++) if (cycle < length[i]) observed[i].push_back(scan_out[i]);
      if (cycle == 0) begin
        #(SHIFT_PERIOD / 2.0);
        scan_en = 1;
      end
      @(posedge shift_clk);
      #(SHIFT_PERIOD / 4.0);
    end
    flops_unknown = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int count;
      count = 0;
      for (int cycle = 0; cycle < observed[i].size(); cycle++) begin
        int position;
        string name;
        if (!$isunknown(observed[i][cycle])) continue;
        count++;
        position = length[i] - 1 - cycle;
        name = names.exists(i) && names[i].exists(position) ? names[i][position] : "";
        if (name != "" && flops_unknown + count <= 20) $display("reset: flop %s is unknown", name);
        if (name == "") name = "(unnamed)";
        for (int index = 0; index < name.len(); index++) begin
          if (name[index] == ".") begin
            name = name.substr(0, index - 1);
            break;
          end
        end
        by_unit[name]++;
      end
      $display("chain %2d: %0d flops unloaded, %0d unknown", i, observed[i].size(), count);
      flops_unknown += count;
    end
    if (flops_unknown != 0) begin
      unknowns += flops_unknown;
      foreach (by_unit[unit]) $display("reset: %0d unknown flops in %s", by_unit[unit], unit);
      $display("reset: %0d of the flops unknown after the test-mode reset", flops_unknown);
    end
  endtask

  initial begin
    string run;
    test_run = 0;
    if (!$value$plusargs("run=%s", run)) run = "functional";
    $display("reset: %s run", run);
    case (run)
      "functional": functional_run();
      "test_mode": test_mode_run();
      default: $fatal(1, "reset: no run named %s", run);
    endcase

    if (samples == 0) $fatal(1, "reset: no output was read");
    if (unknowns == 0) begin
      $display("reset: PASS, %0d core cycles read, no output unknown", samples);
      $finish(0);
    end else begin
      $display("reset: FAIL, %0d unknown readings", unknowns);
      $fatal(1, "unknown outputs after reset");
    end
  end

endmodule

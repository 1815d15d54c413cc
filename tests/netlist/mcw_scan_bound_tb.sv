// Memory bounding testbench
`timescale 1ns/1ps

module mcw_scan_bound_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int REPORT_LIMIT = 20;

  logic shift_clk;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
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

  // All three clocks come from the tester's one clock, in shift and in capture
  mcw dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .ring_clk(shift_clk),
    .ring_rst_n(1'b1),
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
    .tck(shift_clk),
    .trst_n(1'b1),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mcw_scan_bound_probes probes ();

  string names [$];
  int chain_of [$];
  int position_of [$];
  int length [CHAINS];
  bit falling_end [CHAINS];
  bit polarity [CHAINS];
  bit inverted_of [$];
  logic captured [$];
  int unknown_by_unit [string];
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  function automatic string unit_of(string name);
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ".") return name.substr(0, i - 1);
    return name;
  endfunction

  // Run one tester cycle, a rising then a falling edge after the inputs settle
  task automatic clock_cycle();
    #(PERIOD / 4.0);
    shift_clk = 1;
    #(PERIOD / 2.0);
    shift_clk = 0;
    #(PERIOD / 4.0);
  endtask

  // Count the flops whose pin is unknown, and name the first few
  function automatic int check_pins(string label, bit use_d);
    int count;
    logic value;
    count = 0;
    for (int i = 0; i < names.size(); i++) begin
      value = use_d ? probes.d[i] : probes.qn[i];
      if (!$isunknown(value)) continue;
      count++;
      unknown_by_unit[unit_of(names[i])]++;
      if (count <= REPORT_LIMIT)
        $display("scan-bound: %s of %s (chain %0d, position %0d) is unknown %s", use_d ? "D" : "QN", names[i],
                 chain_of[i], position_of[i], label);
    end
    $display("scan-bound: %0d of %0d flops with %s unknown %s", count, names.size(), use_d ? "D" : "QN", label);
    return count;
  endfunction

  initial begin
    string path;
    string header;
    string name;
    string master;
    int file;
    int chain;
    int position;
    int inverted;
    int longest;
    int failures;
    int load_unknown;
    int index;
    logic observed [CHAINS][$];

    // Read the chains in shift order
    if (!$value$plusargs("table=%s", path)) $fatal(1, "scan-bound: no +table=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-bound: cannot read %s", path);
    void'($fgets(header, file));
    for (int i = 0; i < CHAINS; i++) length[i] = 0;
    while ($fscanf(file, "%d %d %s %s %d", chain, position, name, master, inverted) == 5) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain])
        $fatal(1, "scan-bound: %s is out of order at chain %0d position %0d", path, chain, position);
      names.push_back(name);
      chain_of.push_back(chain);
      position_of.push_back(position);
      inverted_of.push_back(inverted);
      length[chain]++;
      falling_end[chain] = master.substr(0, 3) == "SDFL";
    end
    $fclose(file);
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-bound: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-bound: cannot read %s", path);
    for (int i = 0; i < CHAINS; i++) begin
      int flops;
      int delay;
      int invert;
      if ($fscanf(file, "%d %d %d %d", chain, flops, delay, invert) != 4 || chain != i || flops != length[i])
        $fatal(1, "scan-bound: %s does not match the table at chain %0d", path, i);
      polarity[i] = invert;
    end
    $fclose(file);
    if (names.size() != probes.FLOPS) $fatal(1, "scan-bound: %0d flops in the table, %0d probes", names.size(),
                                             probes.FLOPS);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) $fatal(1, "scan-bound: chain %0d is empty", i);
      if (length[i] > longest) longest = length[i];
      state[i] = 32'h2545_F491 + 32'h9e37_79b9 * i;
    end
    failures = 0;

    // Load every chain with a random pattern
    shift_clk = 0;
    scan_en = 1;
    scan_in = '0;
    $display("scan-bound: loading %0d chains of up to %0d flops, macro outputs unknown", CHAINS, longest);
    for (int cycle = 0; cycle < longest + 4; cycle++) begin
      for (int i = 0; i < CHAINS; i++) scan_in[i] = next_bit(i);
      clock_cycle();
      if (cycle % 500 == 499) $display("scan-bound: %0d load cycles", cycle + 1);
    end
    load_unknown = check_pins("after the load", 0);
    if (load_unknown != 0) begin
      $display("scan-bound: the load left flops unknown, so the chains do not shift");
      failures++;
    end

    // Capture once, with both edges of one pulse
    scan_en = 0;
    #(PERIOD / 4.0);
    failures += check_pins("before the capture", 1) != 0;
    #(PERIOD / 4.0);
    shift_clk = 1;
    #(PERIOD / 2.0);
    shift_clk = 0;
    #(PERIOD / 4.0);
    failures += check_pins("after the capture", 0) != 0;
    for (int i = 0; i < names.size(); i++) captured.push_back(probes.qn[i]);
    failures += check_pins("after the capture", 1) != 0;
    #(PERIOD / 4.0);

    // Unload every chain, reading scan_out before each shift edge
    // A chain that ends in a falling-edge flop loses its second-last captured bit, which the
    // probes have checked, because that flop shifts before the last one samples it.
    scan_en = 1;
    $display("scan-bound: unloading %0d chains", CHAINS);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle < length[i]) observed[i].push_back(scan_out[i]);
        scan_in[i] = next_bit(i);
      end
      clock_cycle();
    end
    // Compare each unloaded bit with the flop that captured it
    index = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int count;
      int differ;
      int first;
      count = 0;
      differ = 0;
      first = index;
      for (int cycle = 0; cycle < observed[i].size(); cycle++) begin
        position = falling_end[i] && cycle > 0 ? length[i] - 2 - cycle : length[i] - 1 - cycle;
        if ($isunknown(observed[i][cycle])) begin
          count++;
          if (count <= REPORT_LIMIT) $display("chain %2d: scan_out unknown at unload cycle %0d (position %0d)", i,
                                              cycle, position);
        end else if (position >= 0 && observed[i][cycle] !== (captured[first + position] ^ inverted_of[first + position]
                                                              ^ 1'b1 ^ polarity[i])) begin
          differ++;
          if (differ <= REPORT_LIMIT) $display("chain %2d: unload cycle %0d differs from %s", i, cycle,
                                               names[first + position]);
        end
      end
      index += length[i];
      $display("chain %2d: %0d bits unloaded, %0d unknown, %0d differ from the captured flops%s", i,
               observed[i].size(), count, differ, falling_end[i] ? ", ends in a falling-edge flop" : "");
      failures += count != 0;
      failures += differ != 0;
    end

    // Judge
    if (failures == 0) begin
      $display("scan-bound: PASS, no unknown reached %0d flops or 16 scan outputs", names.size());
      $finish(0);
    end else begin
      foreach (unknown_by_unit[unit]) $display("scan-bound: %0d unknown readings in %s", unknown_by_unit[unit], unit);
      $display("scan-bound: FAIL, %0d checks saw an unknown", failures);
      $fatal(1, "memory bounding failed");
    end
  end

endmodule

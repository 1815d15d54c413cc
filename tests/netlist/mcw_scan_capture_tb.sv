// Scan capture and unload testbench
`timescale 1ns/1ps

module mcw_scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int KINDS = 4;
  localparam real PERIOD = 10.0;
  localparam int REPORT_LIMIT = 5;

  logic tester_clk;
  logic [2:0] clock_enable;
  logic scan_en;
  logic [15:0] scan_in;
  wire core_clk;
  wire ring_clk;
  wire tck;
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

  // Gate the tester clock into the three clocks
  // Every clock passes the same gate, so none of them reaches the design a delta earlier.
  assign core_clk = tester_clk & clock_enable[0];
  assign ring_clk = tester_clk & clock_enable[1];
  assign tck = tester_clk & clock_enable[2];

  mcw dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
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
    .tck(tck),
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
  bit inverted_of [$];
  bit falling_of [$];
  int first [CHAINS];
  int length [CHAINS];
  bit polarity [CHAINS];
  int unload_cycle [$];
  int load_cycle [$];
  bit load_bits [CHAINS][$];
  logic observed [CHAINS][$];
  logic captured [$];
  int wrong [$];
  int unknown [$];
  int first_failure [$];
  int changed [KINDS];
  int load_named;
  bit [31:0] state [CHAINS];

  function automatic string kind_name(int kind);
    case (kind)
      0: return "core_clk";
      1: return "ring_clk";
      2: return "tck";
      default: return "all three clocks";
    endcase
  endfunction

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  // Start every chain's generator for one pattern
  // The state must never be zero, or the generator sticks there.
  function automatic void start_pattern(int seed, int pattern);
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = seed * 32'h9e37_79b9 + pattern * 32'h85eb_ca6b + i * 32'hc2b2_ae35 + 32'h2545_f491;
      if (state[i] == 0) state[i] = 32'h2545_f491;
    end
  endfunction

  // Follow every bit through one shift of a chain
  // Rising-edge flops take their neighbour's value as it was before the edge, and falling-edge
  // flops take it half a period later. A lockup latch is open while its clock is low, so it
  // hands its bit on within the cycle and adds no stage. A captured bit that no flop holds any
  // more is lost, and its unload cycle stays -1.
  function automatic void follow_chain(int chain, int cycles);
    int holder [];
    int next [];
    holder = new[length[chain]];
    next = new[length[chain]];
    for (int p = 0; p < length[chain]; p++) begin
      holder[p] = p;
      unload_cycle[first[chain] + p] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int last;
      last = holder[length[chain] - 1];
      if (last >= 0 && unload_cycle[first[chain] + last] < 0) unload_cycle[first[chain] + last] = cycle;
      for (int edge_falling = 0; edge_falling < 2; edge_falling++) begin
        for (int p = 0; p < length[chain]; p++)
          if (falling_of[first[chain] + p] == edge_falling) next[p] = p == 0 ? -1 - cycle : holder[p - 1];
          else next[p] = holder[p];
        holder = next;
      end
    end
    for (int p = 0; p < length[chain]; p++) load_cycle[first[chain] + p] = holder[p] < 0 ? -1 - holder[p] : -1;
  endfunction

  // Run one tester cycle, a rising then a falling edge after the inputs settle
  task automatic clock_cycle();
    #(PERIOD / 4.0);
    tester_clk = 1;
    #(PERIOD / 2.0);
    tester_clk = 0;
    #(PERIOD / 4.0);
  endtask

  // Shift every chain, reading scan_out before each rising edge and loading a pattern
  task automatic shift(int cycles, int seed, int pattern);
    start_pattern(seed, pattern);
    for (int i = 0; i < CHAINS; i++) begin
      observed[i].delete();
      load_bits[i].delete();
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        observed[i].push_back(scan_out[i]);
        load_bits[i].push_back(next_bit(i));
        scan_in[i] = load_bits[i][cycle];
      end
      clock_cycle();
    end
  endtask

  // Pulse the clocks of one capture kind once with scan_en low
  task automatic capture(int kind);
    scan_en = 0;
    #(PERIOD / 4.0);
    clock_enable = kind == 3 ? 3'b111 : 3'b001 << kind;
    #(PERIOD / 4.0);
    tester_clk = 1;
    #(PERIOD / 2.0);
    tester_clk = 0;
    #(PERIOD / 4.0);
    clock_enable = 3'b111;
    scan_en = 1;
    #(PERIOD / 4.0);
  endtask

  // Count the flops that differ from the pattern just loaded
  function automatic int check_load(int pattern);
    int differ;
    int missing;
    differ = 0;
    missing = 0;
    for (int g = 0; g < names.size(); g++) begin
      logic expected;
      if (load_cycle[g] < 0) begin
        missing++;
        if (load_named++ < REPORT_LIMIT)
          $display("scan-capture: %s (chain %0d, position %0d) takes no bit of the load", names[g], chain_of[g],
                   position_of[g]);
        continue;
      end
      expected = load_bits[chain_of[g]][load_cycle[g]] ^ inverted_of[g] ^ 1'b1;
      if (probes.qn[g] !== expected) begin
        differ++;
        if (load_named++ < REPORT_LIMIT)
          $display("scan-capture: %s (chain %0d, position %0d) holds %b after loading pattern %0d, expected %b",
                   names[g], chain_of[g], position_of[g], probes.qn[g], pattern, expected);
      end
    end
    if (differ != 0 || missing != 0)
      $display("scan-capture: pattern %0d, %0d flops differ from the load and %0d take no bit of it", pattern, differ,
               missing);
    return differ + missing;
  endfunction

  // Compare every captured flop with its bit at the scan output
  function automatic void compare(int index, int pattern, int kind);
    int differ;
    int unknowns;
    differ = 0;
    unknowns = 0;
    for (int g = 0; g < names.size(); g++) begin
      logic seen;
      if (unload_cycle[g] < 0) continue;
      seen = observed[chain_of[g]][unload_cycle[g]];
      if ($isunknown(seen) || $isunknown(captured[g])) begin
        unknowns++;
        if (unknown[g]++ == 0 && wrong[g] == 0) first_failure[g] = index;
      end else if (seen !== (captured[g] ^ inverted_of[g] ^ 1'b1 ^ polarity[chain_of[g]])) begin
        differ++;
        if (wrong[g]++ == 0 && unknown[g] == 0) first_failure[g] = index;
      end
    end
    $display("scan-capture: pattern %0d, capture on %s: %0d flops changed, %0d wrong, %0d unknown", pattern,
             kind_name(kind), changed[kind], differ, unknowns);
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
    int seed;
    int patterns;
    int captures;
    int longest;
    int cycles;
    int lost;
    int wrong_flops;
    int unknown_flops;
    int load_failures;
    int idle_kinds;
    int changed_total [KINDS];

    // Read the chains in shift order
    if (!$value$plusargs("table=%s", path)) $fatal(1, "scan-capture: no +table=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-capture: cannot read %s", path);
    void'($fgets(header, file));
    for (int i = 0; i < CHAINS; i++) length[i] = 0;
    while ($fscanf(file, "%d %d %s %s %d", chain, position, name, master, inverted) == 5) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain] || (chain > 0 && length[chain - 1] == 0))
        $fatal(1, "scan-capture: %s is out of order at chain %0d position %0d", path, chain, position);
      if (position == 0) first[chain] = names.size();
      names.push_back(name);
      chain_of.push_back(chain);
      position_of.push_back(position);
      inverted_of.push_back(inverted);
      falling_of.push_back(master.substr(0, 3) == "SDFL");
      length[chain]++;
    end
    $fclose(file);
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-capture: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-capture: cannot read %s", path);
    for (int i = 0; i < CHAINS; i++) begin
      int flops;
      int delay;
      int invert;
      if ($fscanf(file, "%d %d %d %d", chain, flops, delay, invert) != 4 || chain != i || flops != length[i])
        $fatal(1, "scan-capture: %s does not match the table at chain %0d", path, i);
      polarity[i] = invert;
    end
    $fclose(file);
    if (names.size() != probes.FLOPS)
      $fatal(1, "scan-capture: %0d flops in the table, %0d probes", names.size(), probes.FLOPS);
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) $fatal(1, "scan-capture: no +patterns=N");
    if (!$value$plusargs("seed=%d", seed)) $fatal(1, "scan-capture: no +seed=N");
    captures = patterns * KINDS;

    // Work out where each captured bit leaves and each loaded bit lands
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) $fatal(1, "scan-capture: chain %0d is empty", i);
      if (length[i] > longest) longest = length[i];
    end
    cycles = longest + 1;
    for (int g = 0; g < names.size(); g++) begin
      unload_cycle.push_back(-1);
      load_cycle.push_back(-1);
      captured.push_back(1'bx);
      wrong.push_back(0);
      unknown.push_back(0);
      first_failure.push_back(-1);
    end
    for (int i = 0; i < CHAINS; i++) follow_chain(i, cycles);

    // Name the flops whose captured bit never reaches a scan output
    lost = 0;
    for (int g = 0; g < names.size(); g++) begin
      if (unload_cycle[g] >= 0) continue;
      lost++;
      if (position_of[g] + 1 < length[chain_of[g]] && falling_of[g + 1] && !falling_of[g])
        $display("chain %2d: %s (position %0d) is never observed, %s %s samples it", chain_of[g], names[g],
                 position_of[g], "it shifts on the first unload edge before the falling-edge flop", names[g + 1]);
      else
        $display("chain %2d: %s (position %0d) is never observed in %0d unload cycles", chain_of[g], names[g],
                 position_of[g], cycles);
    end

    // Load, capture and unload every pattern with every capture kind
    $display("scan-capture: %0d patterns from seed %0d, each captured on core_clk, ring_clk, tck and all three",
             patterns, seed);
    $display("scan-capture: %0d chains of up to %0d flops, %0d shift cycles a pattern, macro outputs unknown", CHAINS,
             longest, cycles);
    tester_clk = 0;
    clock_enable = 3'b111;
    scan_en = 1;
    scan_in = '0;
    load_failures = 0;
    load_named = 0;
    for (int kind = 0; kind < KINDS; kind++) changed_total[kind] = 0;
    for (int index = 0; index <= captures; index++) begin
      int pattern;
      int kind;
      pattern = index / KINDS;
      kind = index % KINDS;
      shift(cycles, seed, index < captures ? pattern : patterns);
      if (index > 0) compare(index - 1, (index - 1) / KINDS, (index - 1) % KINDS);
      if (index == captures) break;

      load_failures += check_load(pattern);
      for (int g = 0; g < names.size(); g++) captured[g] = probes.qn[g];
      capture(kind);
      changed[kind] = 0;
      for (int g = 0; g < names.size(); g++) begin
        changed[kind] += probes.qn[g] !== captured[g];
        captured[g] = probes.qn[g];
      end
      changed_total[kind] += changed[kind];
    end

    // Report every chain
    wrong_flops = 0;
    unknown_flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int compared;
      int differ;
      int unknowns;
      int named;
      int falling;
      compared = 0;
      differ = 0;
      unknowns = 0;
      named = 0;
      falling = -1;
      for (int g = first[i]; g < first[i] + length[i]; g++) begin
        if (falling_of[g] && falling < 0) falling = position_of[g];
        if (unload_cycle[g] < 0) continue;
        compared++;
        differ += wrong[g] != 0;
        unknowns += unknown[g] != 0 && wrong[g] == 0;
        if ((wrong[g] != 0 || unknown[g] != 0) && named++ < REPORT_LIMIT)
          $display("chain %2d: %s (position %0d) wrong in %0d and unknown in %0d of %0d captures, %s", i, names[g],
                   position_of[g], wrong[g], unknown[g], captures,
                   $sformatf("first in pattern %0d on %s at unload cycle %0d", first_failure[g] / KINDS,
                             kind_name(first_failure[g] % KINDS), unload_cycle[g]));
      end
      $display("chain %2d: %0d flops, %0d compared in %0d captures, %0d wrong, %0d unknown, %0d never observed%s", i,
               length[i], compared, captures, differ, unknowns, length[i] - compared,
               falling < 0 ? "" : $sformatf(", falling-edge flop at position %0d", falling));
      wrong_flops += differ;
      unknown_flops += unknowns;
    end
    idle_kinds = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("scan-capture: captures on %s changed %0d flop values in %0d patterns", kind_name(kind),
               changed_total[kind], patterns);
      if (changed_total[kind] == 0) begin
        $display("scan-capture: no capture on %s changed a flop, so that clock reached none", kind_name(kind));
        idle_kinds++;
      end
    end

    // Judge
    if (lost == 0 && wrong_flops == 0 && unknown_flops == 0 && load_failures == 0 && idle_kinds == 0) begin
      $display("scan-capture: PASS, %0d flops compared in %0d captures of %0d patterns (seed %0d), %s", names.size(),
               captures, patterns, seed, "none wrong or unknown");
      $finish(0);
    end else begin
      $display("scan-capture: FAIL, %0d of %0d flops never observed, %0d wrong, %0d unknown, %0d load errors, %s", lost,
               names.size(), wrong_flops, unknown_flops, load_failures,
               $sformatf("%0d capture kinds that changed no flop", idle_kinds));
      $fatal(1, "scan capture failed");
    end
  end

endmodule

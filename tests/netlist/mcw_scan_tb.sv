// Scan shift testbench
`timescale 1ns/1ps

module mcw_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic shift_clk;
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

  // All three clocks run together in shift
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    shift_clk = 0;
    forever #(PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  int delay [CHAINS];
  bit invert [CHAINS];
  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int cycles;
    int failures;
    int longest;

    // Read each chain's length, shift delay and polarity
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot read %s", path);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d %d", chain, length[i], delay[i], invert[i]) != 4 || chain != i)
        $fatal(1, "scan: %s has no line for chain %0d", path, i);
      if (delay[i] > longest) longest = delay[i];
    end
    $fclose(file);
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) $fatal(1, "scan: chains of %0d cycles are longer than the bench allows", longest);
    for (int i = 0; i < CHAINS; i++) state[i] = 32'h1234_5678 + 32'h9e37_79b9 * i;
    $display("scan: shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // Shift a random pattern in and record every output bit
    // Inputs change a quarter period after the rising edge, and outputs are read a
    // tenth of a period before the next one, after a falling-edge flop has moved too.
    // The input is unknown until the pattern starts, so the first known output bit
    // measures the chain's delay.
    scan_in = 'x;
    #(PERIOD * 0.75);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i][cycle] = next_bit(i);
        scan_in[i] = pattern[i][cycle];
      end
      #(PERIOD * 0.65);
      for (int i = 0; i < CHAINS; i++) observed[i][cycle] = scan_out[i];
      #(PERIOD * 0.35);
      if (cycle % 500 == 499) $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Check every bit after the chain's delay
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int first_known;
      int wrong;
      int unknown;
      first_known = -1;
      wrong = 0;
      unknown = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(observed[i][cycle])) first_known = cycle;
        if (cycle < delay[i]) continue;
        if ($isunknown(observed[i][cycle])) unknown++;
        else if (observed[i][cycle] !== (pattern[i][cycle - delay[i]] ^ invert[i])) wrong++;
      end
      $display("chain %2d: %0d flops, out after %0d cycles (first known bit at %0d), %s, %0d bits checked, %0d wrong, %0d unknown",
               i, length[i], delay[i], first_known, invert[i] ? "inverting" : "not inverting",
               cycles - delay[i], wrong, unknown);
      if (wrong != 0 || unknown != 0 || first_known != delay[i]) begin
        failures++;
        if (first_known != delay[i])
          $display("chain %2d: the first known bit came after %0d cycles, expected %0d", i, first_known, delay[i]);
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains shift", CHAINS);
      $finish(0);
    end else begin
      $display("scan: FAIL, %0d of %0d chains do not shift", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule

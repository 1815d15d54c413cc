// Multicast cell writer testbench
`timescale 1ns/1ps

module mcw_tb;
  import mcw_model_pkg::*;

  // Release policies, chosen by group
  localparam int POLICY_HOLD = 0;
  localparam int POLICY_RANDOM = 1;
  localparam int POLICY_CELL = 2;
  localparam int POLICY_BUNCH = 3;

  // Groups loaded by the runs
  localparam bit [7:0] G_FAB2 = 8'd1;
  localparam bit [7:0] G_PORT2 = 8'd2;
  localparam bit [7:0] G_FAB1 = 8'd3;
  localparam bit [7:0] G_PORT3 = 8'd4;
  localparam bit [7:0] G_P64 = 8'd5;
  localparam bit [7:0] G_FAB4 = 8'd6;
  localparam bit [7:0] G_SPARSE = 8'd7;
  localparam bit [7:0] G_DROP = 8'd8;
  localparam bit [7:0] G_MAX = 8'd9;
  localparam bit [7:0] G_MIX = 8'd10;
  localparam bit [7:0] G_WIDE = 8'd11;
  localparam bit [7:0] G_SCATTER = 8'd12;
  localparam bit [7:0] G_HIGH = 8'd255;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  localparam real RING_PERIOD_NS = 10.0;

  // Clocks
  real period_ns;
  logic core_clk;
  logic ring_clk;
  logic tck;
  realtime core_edge_time;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Note the last rising edge of the core clock, for requests lined up with a ring access
  initial core_edge_time = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  initial begin
    tck = 0;
    #7;
    forever #10 tck = ~tck;
  end

  // Design ports
  logic core_rst_n;
  logic ring_rst_n;
  logic cell_valid;
  logic cell_ready;
  logic cell_sop;
  logic cell_eop;
  logic [7:0] cell_group;
  logic [255:0] cell_data;
  logic rel_valid;
  logic rel_ready;
  logic [31:0] rel_data;
  logic desc_valid;
  logic [63:0] desc_data;
  logic desc_credit;
  logic rd_valid;
  logic rd_ready;
  logic [8:0] rd_handle;
  logic rd_beat;
  logic rd_data_valid;
  logic [255:0] rd_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mcw dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_group(cell_group),
    .cell_data(cell_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_handle(rd_handle),
    .rd_beat(rd_beat),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mcw_ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  mcw_tap_driver tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  mcw_model model;

  // Bench state, all set before time advances
  typedef struct {
    bit sop;
    bit eop;
    bit [7:0] group;
    bit [255:0] data;
  } beat_t;

  typedef struct {
    longint due;
    bit [31:0] word;
  } release_t;

  typedef struct {
    longint due;
    int handle;
  } lock_t;

  string test_name;
  bit [31:0] seed;
  int errors;
  longint cycle;
  realtime cycle_time;
  bit finished;

  // core reset, as the runs request it
  bit core_reset_level;
  bit core_reset_seen;
  longint reset_fall;
  longint reset_rise;
  longint rd_ready_back;
  longint rel_ready_back;
  bit checking;

  // cell source
  beat_t beats [$];
  bit cell_offering;
  bit auto_cells;
  int auto_mode;
  int auto_index;
  bit [7:0] auto_groups [$];
  int cell_gap_percent;
  longint cells_total;
  longint last_accept_cycle;

  // releases
  int policy_mode [256];
  int policy_low [256];
  int policy_high [256];
  release_t scheduled [$];
  release_t directed [$];
  bit [31:0] held_releases [$];
  bit rel_offering;
  bit [31:0] rel_word;
  longint releases_total;
  longint last_release_cycle;
  longint last_free_cycle;
  int rel_remaining [512];

  // descriptors and credits
  longint descriptors_total;
  longint first_descriptors;
  bit [63:0] desc_words [$];
  int credit_mode;
  int credit_owed;
  int credit_grant;

  // reads
  bit read_auto;
  bit read_offering;
  bit [8:0] read_handle;
  bit read_beat;
  int live [$];
  int live_index [512];
  int read_lock [512];
  lock_t locks [$];
  bit [9:0] read_directed [$];
  bit read_stream;
  bit [9:0] stream_request;
  int stream_stalls;
  int newest_handle;
  longint reads_total;

  // checks switched on by the runs
  bit check_cell_ready_low;
  bit check_rd_ready_high;
  bit check_quiet_ports;
  bit unknown_seen;
  bit stall_check;
  int stall_count;
  bit reuse_probe;
  longint reuse_worst;
  int reuse_samples;
  int reuse_late;

  // memory test watch
  bit mbist_watch;
  longint mbist_from;
  longint mbist_start;
  longint mbist_begin;
  longint mbist_end;
  bit mbist_reported;

  // throughput window
  int window_phase;
  longint window_start_cells;
  longint window_end_cells;
  longint window_start_cycle;
  longint window_end_cycle;
  realtime window_start_time;
  realtime window_end_time;
  longint window_first_desc_cycle;
  longint window_first_desc_index;
  longint window_last_desc_cycle;
  longint window_last_desc_index;
  longint window_release_offered;
  longint window_release_accepted;

  initial begin
    int seed_value;
    model = new();
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = seed_value == 0 ? 32'h1234567 : seed_value;
    errors = 0;
    cycle = 0;
    cycle_time = 0;
    finished = 0;
    core_reset_level = 0;
    core_reset_seen = 0;
    reset_fall = 0;
    reset_rise = 0;
    rd_ready_back = -1;
    rel_ready_back = -1;
    checking = 0;
    cell_offering = 0;
    auto_cells = 0;
    auto_mode = 0;
    auto_index = 0;
    cell_gap_percent = 0;
    cells_total = 0;
    last_accept_cycle = 0;
    rel_offering = 0;
    rel_word = '0;
    releases_total = 0;
    last_release_cycle = 0;
    last_free_cycle = 0;
    descriptors_total = 0;
    first_descriptors = 0;
    credit_mode = 0;
    credit_owed = 0;
    credit_grant = 0;
    read_auto = 0;
    read_offering = 0;
    read_handle = '0;
    read_beat = 0;
    newest_handle = -1;
    reads_total = 0;
    read_stream = 0;
    stream_request = '0;
    stream_stalls = 0;
    check_cell_ready_low = 0;
    check_rd_ready_high = 0;
    check_quiet_ports = 0;
    unknown_seen = 0;
    stall_check = 0;
    stall_count = 0;
    reuse_probe = 0;
    reuse_worst = 0;
    reuse_samples = 0;
    reuse_late = 0;
    mbist_watch = 0;
    mbist_from = 0;
    mbist_start = 0;
    mbist_begin = 0;
    mbist_end = 0;
    mbist_reported = 0;
    window_phase = 0;
    window_start_cells = 0;
    window_end_cells = 0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_time = 0;
    window_end_time = 0;
    window_first_desc_cycle = 0;
    window_first_desc_index = 0;
    window_last_desc_cycle = 0;
    window_last_desc_index = 0;
    window_release_offered = 0;
    window_release_accepted = 0;
    for (int g = 0; g < 256; g++) begin
      policy_mode[g] = POLICY_HOLD;
      policy_low[g] = 0;
      policy_high[g] = 0;
    end
    for (int h = 0; h < 512; h++) begin
      rel_remaining[h] = 0;
      live_index[h] = -1;
      read_lock[h] = 0;
    end

    core_rst_n = 0;
    cell_valid = 0;
    cell_sop = 0;
    cell_eop = 0;
    cell_group = '0;
    cell_data = '0;
    rel_valid = 0;
    rel_data = '0;
    desc_credit = 0;
    rd_valid = 0;
    rd_handle = '0;
    rd_beat = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // Draw random numbers the same way in every simulator
  function automatic bit [31:0] random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int range(int low, int high);
    if (high <= low) return low;
    return low + int'(random() % (high - low + 1));
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[i * 32 +: 32] = random();
    return value;
  endfunction

  function void fail(string message);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, message);
  endfunction

  function int total_errors();
    return errors + model.errors + ring.errors + tap.errors;
  endfunction

  // Track the live handles that reads may pick
  function void live_add(int handle);
    if (live_index[handle] >= 0) return;
    live_index[handle] = live.size();
    live.push_back(handle);
  endfunction

  function void live_remove(int handle);
    int index;
    int last;
    index = live_index[handle];
    if (index < 0) return;
    last = live[live.size() - 1];
    live[index] = last;
    live_index[last] = index;
    void'(live.pop_back());
    live_index[handle] = -1;
  endfunction

  function void live_clear();
    live.delete();
    for (int h = 0; h < 512; h++) begin
      live_index[h] = -1;
      rel_remaining[h] = 0;
    end
  endfunction

  function void schedule(longint due, int handle, int copy);
    release_t entry;
    entry.due = due;
    entry.word = {21'd0, copy[1:0], handle[8:0]};
    scheduled.push_back(entry);
  endfunction

  // Check a descriptor and schedule its release
  function void take_descriptor(bit [63:0] word);
    int flags;
    int handle;
    int group;
    mcw_cell item;
    longint due;

    flags = model.descriptor(cycle, word);
    descriptors_total++;
    desc_words.push_back(word);
    credit_owed++;
    handle = word[8:0];
    group = word[41:34];
    item = model.owner[handle];

    if (window_phase == 2) begin
      if (window_first_desc_cycle == 0) begin
        window_first_desc_cycle = cycle;
        window_first_desc_index = descriptors_total;
      end
      window_last_desc_cycle = cycle;
      window_last_desc_index = descriptors_total;
    end

    if (flags[0]) begin
      first_descriptors++;
      if (item != null) begin
        rel_remaining[handle] = item.words.size();
        if (policy_mode[group] != POLICY_HOLD) begin
          live_add(handle);
          newest_handle = handle;
        end
        // Timed releases go ahead of every scheduled one, so that each leaves in its own cycle.
        if (policy_mode[group] == POLICY_CELL)
          for (int k = 0; k < item.words.size(); k++) begin
            release_t entry;
            entry.due = cycle + policy_low[group] + k;
            entry.word = {21'd0, item.words[k][10:9], handle[8:0]};
            directed.push_back(entry);
          end
      end
    end

    case (policy_mode[group])
      POLICY_HOLD: held_releases.push_back({21'd0, word[10:0]});
      POLICY_RANDOM: schedule(cycle + range(policy_low[group], policy_high[group]), handle, word[10:9]);
      POLICY_BUNCH: begin
        if (flags[1] && item != null) begin
          due = cycle + range(policy_low[group], policy_high[group]);
          for (int k = 0; k < item.words.size(); k++) schedule(due, handle, item.words[k][10:9]);
        end
      end
      default: ;
    endcase
  endfunction

  // Pick the release to offer next
  function void pick_release();
    int best;
    int handle;
    if (directed.size() > 0 && directed[0].due <= cycle) begin
      rel_word = directed[0].word;
      void'(directed.pop_front());
      rel_offering = 1;
      return;
    end
    best = -1;
    foreach (scheduled[i]) begin
      if (scheduled[i].due > cycle) continue;
      handle = scheduled[i].word[8:0];
      // The last release of a handle waits for reads of it, which could otherwise see a new owner
      if (rel_remaining[handle] == 1 && read_lock[handle] > 0) continue;
      if (best < 0 || scheduled[i].due < scheduled[best].due) best = i;
    end
    if (best < 0) return;
    rel_word = scheduled[best].word;
    scheduled.delete(best);
    rel_offering = 1;
    handle = rel_word[8:0];
    if (rel_remaining[handle] > 0) rel_remaining[handle]--;
    if (rel_remaining[handle] == 0) live_remove(handle);
  endfunction

  function void next_auto_cell();
    bit [7:0] group;
    beat_t beat;
    if (auto_groups.size() == 0) return;
    if (auto_mode == 1) begin
      group = auto_groups[auto_index % auto_groups.size()];
      auto_index++;
    end else begin
      group = auto_groups[random() % auto_groups.size()];
    end
    beat.sop = 1;
    beat.eop = 0;
    beat.group = group;
    beat.data = random_beat();
    beats.push_back(beat);
    beat.sop = 0;
    beat.eop = 1;
    beat.group = ~group;
    beat.data = random_beat();
    beats.push_back(beat);
  endfunction

  // Count an accepted cell
  function void note_accept();
    cells_total++;
    last_accept_cycle = cycle;
    if (reuse_probe) begin
      reuse_samples++;
      if (cycle - last_free_cycle > reuse_worst) reuse_worst = cycle - last_free_cycle;
      if (cycle - last_free_cycle > 7) reuse_late++;
      reuse_probe = 0;
    end
  endfunction

  // Check outputs that do not depend on traffic
  function void check_outputs(bit in_reset);
    if (in_reset) begin
      if (cell_ready !== 1'b0 || rel_ready !== 1'b0 || rd_ready !== 1'b0 || desc_valid !== 1'b0 ||
          rd_data_valid !== 1'b0)
        fail($sformatf("ready or valid not low around a core reset: cell %b rel %b rd %b desc %b data %b",
                       cell_ready, rel_ready, rd_ready, desc_valid, rd_data_valid));
      return;
    end
    if ($isunknown({cell_ready, rel_ready, rd_ready, desc_valid, rd_data_valid}) && !unknown_seen) begin
      unknown_seen = 1;
      fail($sformatf("control output unknown after reset: cell_ready %b rel_ready %b rd_ready %b desc_valid %b rd_data_valid %b",
                     cell_ready, rel_ready, rd_ready, desc_valid, rd_data_valid));
    end
    if (check_cell_ready_low && cell_ready !== 1'b0) fail("cell_ready high while admission is off");
    if (check_rd_ready_high && rd_ready !== 1'b1) fail("rd_ready low with no traffic");
    if (check_quiet_ports && (desc_valid !== 1'b0 || rd_data_valid !== 1'b0 || ring_out_valid !== 1'b0))
      fail("an output moved in the idle window");
    if (mbist_watch && cycle >= mbist_from) begin
      if (mbist_begin == 0) begin
        if (rd_ready !== 1'b0) begin
          fail("memory test did not take rd_ready low");
          mbist_watch = 0;
        end else begin
          mbist_begin = cycle;
        end
      end
      if (mbist_watch) begin
        if (rd_ready === 1'b1) begin
          mbist_end = cycle;
          mbist_watch = 0;
          check_cell_ready_low = 1;
        end else if (cell_ready !== 1'b0 || rel_ready !== 1'b0 || desc_valid !== 1'b0 || rd_data_valid !== 1'b0) begin
          fail("ready or valid high while memory test runs");
        end
      end
    end
  endfunction

  // Run one core cycle on the falling edge, for the rising edge that follows
  always @(negedge core_clk) begin
    bit ignore;
    bit in_reset;
    int released;

    cycle = cycle + 1;
    cycle_time = $realtime;
    model.now = cycle;

    // Drive the core reset pin
    if (core_rst_n !== core_reset_level) begin
      if (!core_reset_level) begin
        reset_fall = cycle;
        if (test_mode === 1'b1) model.reset_test_mode();
        else model.reset_core();
        if (cell_offering && !beats[0].sop) begin
          void'(beats.pop_front());
          cell_offering = 0;
        end
        locks.delete();
        for (int h = 0; h < 512; h++) read_lock[h] = 0;
        if (read_offering) read_lock[read_handle] = 1;
        mbist_watch = 0;
      end else begin
        reset_rise = cycle;
        core_reset_seen = 1;
        rd_ready_back = -1;
        rel_ready_back = -1;
        model.reset_core();
        check_cell_ready_low = 1;
      end
      core_rst_n = core_reset_level;
    end
    ignore = !core_rst_n;
    in_reset = core_reset_seen && ((!core_rst_n && cycle >= reset_fall + 3) || (core_rst_n && cycle <= reset_rise + 1));
    if (core_rst_n && core_reset_seen && cycle >= reset_rise + 3) checking = 1;
    if (!core_rst_n) checking = 0;

    // Measure recovery after reset
    if (core_rst_n && core_reset_seen) begin
      if (rd_ready_back < 0 && rd_ready === 1'b1) rd_ready_back = cycle - reset_rise;
      if (rel_ready_back < 0 && rel_ready === 1'b1) rel_ready_back = cycle - reset_rise;
    end

    // Return credits for earlier descriptors
    desc_credit = 0;
    if (credit_owed > 0 && (credit_mode == 0 || credit_grant > 0)) begin
      desc_credit = 1;
      credit_owed--;
      if (credit_mode != 0) credit_grant--;
    end

    // Check the outputs
    if (in_reset) check_outputs(1);
    if (checking) begin
      check_outputs(0);
      if (desc_valid === 1'b1) take_descriptor(desc_data);
      model.read_response(cycle, rd_data_valid, rd_data);
    end
    while (locks.size() > 0 && locks[0].due <= cycle) begin
      read_lock[locks[0].handle]--;
      void'(locks.pop_front());
    end

    // Offer a cell beat
    if (!cell_offering) begin
      if (beats.size() == 0 && auto_cells) next_auto_cell();
      if (beats.size() > 0 && (cell_gap_percent == 0 || range(0, 99) >= cell_gap_percent)) cell_offering = 1;
    end
    cell_valid = cell_offering;
    if (cell_offering) begin
      cell_sop = beats[0].sop;
      cell_eop = beats[0].eop;
      cell_group = beats[0].group;
      cell_data = beats[0].data;
    end

    // Offer a release
    if (!rel_offering) pick_release();
    rel_valid = rel_offering;
    rel_data = rel_word;

    // Offer a read
    if (!read_offering && read_directed.size() > 0) begin
      bit [9:0] request;
      request = read_directed.pop_front();
      read_offering = 1;
      read_handle = request[9:1];
      read_beat = request[0];
      read_lock[read_handle]++;
    end
    if (!read_offering && read_stream) begin
      read_offering = 1;
      read_handle = stream_request[9:1];
      read_beat = stream_request[0];
      read_lock[read_handle]++;
    end
    if (read_stream && checking && rd_ready !== 1'b1) stream_stalls++;
    if (!read_offering && read_auto && live.size() > 0) begin
      int handle;
      // A quarter of the reads go to the newest cell in the cycle after its first descriptor
      handle = live[random() % live.size()];
      if (newest_handle >= 0 && live_index[newest_handle] >= 0 && range(0, 3) == 0) handle = newest_handle;
      if (model.bank_known[handle] && cycle > model.bank_cycle[handle]) begin
        read_offering = 1;
        read_handle = handle[8:0];
        read_beat = random() % 2;
        read_lock[handle]++;
      end
    end
    rd_valid = read_offering;
    rd_handle = read_handle;
    rd_beat = read_beat;

    // Record the transfers of the coming edge
    if (cell_offering && cell_ready === 1'b1) begin
      if (!ignore && model.cell_beat(cycle, beats[0].sop, beats[0].eop, beats[0].group, beats[0].data))
        note_accept();
      void'(beats.pop_front());
      cell_offering = 0;
      stall_count = 0;
    end else if (cell_offering && stall_check && model.free_handles() >= 16) begin
      stall_count++;
      if (stall_count == 25) fail($sformatf("admission stalled with %0d handles free", model.free_handles()));
    end

    if (window_phase == 2 && rel_offering) window_release_offered++;
    if (rel_offering && rel_ready === 1'b1) begin
      if (!ignore) begin
        released = model.release_word(cycle, rel_word);
        if (released[0]) last_free_cycle = cycle;
        if (released[1]) note_accept();
        releases_total++;
        last_release_cycle = cycle;
        if (window_phase == 2) window_release_accepted++;
      end
      rel_offering = 0;
    end

    if (read_offering && rd_ready === 1'b1) begin
      lock_t lock;
      if (!ignore) begin
        model.read_request(cycle, read_handle, read_beat);
        reads_total++;
      end
      lock.due = cycle + 5;
      lock.handle = read_handle;
      locks.push_back(lock);
      read_offering = 0;
    end

    if (desc_credit && !ignore) model.credit_return(cycle);

    // Mark the throughput window by accepted cells
    if (window_phase == 1 && cells_total >= window_start_cells) begin
      window_phase = 2;
      window_start_cycle = last_accept_cycle;
      window_start_time = $realtime;
      window_first_desc_cycle = 0;
      window_release_offered = 0;
      window_release_accepted = 0;
      $display("FIGURE workload_start_ns %0.1f", window_start_time);
    end else if (window_phase == 2 && cells_total >= window_end_cells) begin
      window_phase = 3;
      window_end_cycle = last_accept_cycle;
      window_end_time = $realtime;
      $display("FIGURE workload_end_ns %0.1f", window_end_time);
    end

    if (total_errors() >= 20 && !finished) end_run();
  end

  // End the run with its verdict
  task automatic end_run();
    finished = 1;
    $display("run %s: %0d cycles, %0d cells, %0d descriptors, %0d releases, %0d reads", test_name, cycle,
             cells_total, descriptors_total, releases_total, reads_total);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches in run %s", total_errors(), test_name);
    end
  endtask

  // Run sequences sit in a class, whose methods are compiled once. Module tasks are copied
  // into every caller when the bench is compiled to C++, which made its build take half an hour.
  class bench;

    // Wait for events
    task cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_descriptors(input longint count, input int limit);
      int waited;
      waited = 0;
      while (descriptors_total < count && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (descriptors_total < count)
        fail($sformatf("timed out waiting for descriptor %0d, have %0d", count, descriptors_total));
    endtask

    task wait_cells(input longint count, input int limit);
      int waited;
      waited = 0;
      while (cells_total < count && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (cells_total < count) fail($sformatf("timed out waiting for cell %0d, have %0d", count, cells_total));
    endtask

    task wait_first_descriptors(input longint count, input int limit);
      int waited;
      waited = 0;
      while (first_descriptors < count && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (first_descriptors < count) fail($sformatf("timed out waiting for the first descriptor of cell %0d", count));
    endtask

    function bit idle_traffic();
      return beats.size() == 0 && !cell_offering && idle_releases();
    endfunction

    function bit idle_releases();
      return scheduled.size() == 0 && directed.size() == 0 && !rel_offering && !read_offering &&
             locks.size() == 0 && model.quiet();
    endfunction

    // Wait for releases and reads to finish while a refused cell stays offered
    task wait_drained(input int limit);
      int waited;
      waited = 0;
      while (!idle_releases() && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!idle_releases()) fail("releases and reads did not drain");
      cycles(40);
    endtask

    // Wait until nothing is in flight, then a little longer for dropped cells
    task wait_quiet(input int limit);
      int waited;
      waited = 0;
      while (!idle_traffic() && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (!idle_traffic())
        fail($sformatf("traffic did not drain: %0d beats, %0d releases, %0d cells owing descriptors",
                       beats.size(), scheduled.size() + directed.size(), model.pending.size()));
      cycles(40);
    endtask

    task stop_traffic(input int limit);
      int waited;
      auto_cells = 0;
      waited = 0;
      while ((beats.size() > 0 || cell_offering) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      read_auto = 0;
      wait_quiet(limit);
    endtask

    // Access registers over the ring
    task reg_read(input bit [15:0] address, output logic [31:0] data);
      bit [1:0] status;
      bit ok;
      ring.access(0, address, 32'd0, 64, status, data, ok);
      if (!ok) fail($sformatf("no response to the read of 0x%04h", address));
      else if (status != 0) fail($sformatf("read of 0x%04h answered with status %0d", address, status));
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] data);
      bit [1:0] status;
      logic [31:0] echo;
      bit ok;
      @(posedge core_clk);
      model.write_register(address, data);
      if (address == ADDR_CONTROL && data[0]) check_cell_ready_low = 0;
      ring.access(1, address, data, 64, status, echo, ok);
      if (!ok) fail($sformatf("no response to the write of 0x%04h", address));
      else if (status != 0) fail($sformatf("write of 0x%04h answered with status %0d", address, status));
      if (address == ADDR_CONTROL && !data[0]) begin
        cycles(4);
        check_cell_ready_low = 1;
      end
    endtask

    task reg_expect(input bit [15:0] address, input string name);
      logic [31:0] data;
      bit [31:0] expected;
      bit known;
      reg_read(address, data);
      @(posedge core_clk);
      expected = model.read_register(address, known);
      if (known && data !== expected)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    endtask

    task reg_expect_value(input bit [15:0] address, input bit [31:0] expected, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    endtask

    function string register_name(bit [15:0] address);
      case (address)
        ADDR_ID: return "ID";
        ADDR_CONTROL: return "CONTROL";
        ADDR_CREDIT_LIMIT: return "CREDIT_LIMIT";
        ADDR_STATUS: return "STATUS";
        ADDR_HANDLES: return "HANDLES";
        default: return address >= ADDR_STATS && address < ADDR_STATS + STAT_COUNT ?
                        stat_name(address - ADDR_STATS) : $sformatf("0x%04h", address);
      endcase
    endfunction

    // Compare every register with the model on a quiet block
    task check_registers(input string when);
      bit [15:0] addresses [$];
      $display("checking registers %s at cycle %0d", when, cycle);
      addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_CREDIT_LIMIT, ADDR_STATUS, ADDR_HANDLES};
      for (int i = 0; i < STAT_COUNT; i++) addresses.push_back(ADDR_STATS + 16'(i));
      foreach (addresses[i]) reg_expect(addresses[i], register_name(addresses[i]));
    endtask

    // Build the multicast tables
    function bit [31:0] copy_entry(bit valid, bit [15:0] fabric, bit [7:0] index);
      return {valid, 7'd0, fabric, index};
    endfunction

    function bit [63:0] bitmap_entry(int index);
      bit [63:0] bitmap;
      bitmap = '0;
      case (index)
        1: begin bitmap[3] = 1; bitmap[47] = 1; end
        2: begin bitmap[0] = 1; bitmap[31] = 1; bitmap[63] = 1; end
        3: bitmap = '1;
        4: begin bitmap[32] = 1; bitmap[33] = 1; end
        5: begin bitmap[10] = 1; bitmap[20] = 1; end
        6: begin bitmap[8] = 1; bitmap[32] = 1; bitmap[63] = 1; end
        255: bitmap[62] = 1;
        default: bitmap = '0;
      endcase
      return bitmap;
    endfunction

    function bit [31:0] node_entry(bit [7:0] group, int copy);
      case (group)
        G_FAB2: return copy == 0 ? copy_entry(1, 16'h1101, 0) : copy == 1 ? copy_entry(1, 16'h1102, 0) :
                       copy == 2 ? copy_entry(0, 16'h11EE, 3) : 32'd0;
        G_PORT2: return copy == 0 ? copy_entry(1, 16'h2201, 1) : copy_entry(0, 16'h22EE, 3);
        G_FAB1: return copy == 0 ? copy_entry(1, 16'h3301, 0) : 32'd0;
        G_PORT3: return copy == 0 ? copy_entry(1, 16'h4401, 2) : 32'd0;
        G_P64: return copy == 0 ? copy_entry(1, 16'h5501, 3) : 32'd0;
        G_FAB4: return copy_entry(1, 16'h6600 + copy[15:0], 0);
        G_SPARSE: return copy == 0 ? copy_entry(1, 16'h7701, 0) : copy == 2 ? copy_entry(1, 16'h7703, 4) :
                         copy_entry(0, 16'h77EE, 3);
        G_DROP: return copy_entry(0, 16'h8800 + copy[15:0], 8'd1 + copy[7:0]);
        G_MAX: return copy_entry(1, 16'h9900 + copy[15:0], 3);
        G_MIX: return copy == 1 ? copy_entry(1, 16'hAA02, 5) : copy == 3 ? copy_entry(1, 16'hAA04, 0) :
                      copy_entry(0, 16'hAAEE, 2);
        G_WIDE: return copy == 0 ? copy_entry(1, 16'hBB01, 6) : copy == 1 ? copy_entry(1, 16'hBB02, 1) :
                       copy == 2 ? copy_entry(1, 16'hBB03, 0) : copy_entry(1, 16'hBB04, 2);
        G_HIGH: return copy == 0 ? copy_entry(1, 16'hFF01, 1) : copy == 1 ? copy_entry(1, 16'hFF02, 255) :
                       32'd0;
        G_SCATTER: return copy_entry(1, 16'hCC01 + copy[15:0], 8'd12 + copy[7:0]);
        default: return 32'd0;
      endcase
    endfunction

    // Load the level-2 entries and the nodes of the groups a run uses
    task load_tables(input bit [7:0] groups [$]);
      bit used [256];
      bit [31:0] entry;
      bit [15:0] words [$];
      bit [31:0] values [$];
      for (int i = 0; i < 256; i++) used[i] = 0;
      used[0] = 1;
      foreach (groups[i])
        for (int c = 0; c < 4; c++) begin
          entry = node_entry(groups[i], c);
          if (entry[31]) used[entry[7:0]] = 1;
        end
      for (int i = 0; i < 256; i++) begin
        if (used[i]) begin
          words.push_back(ADDR_L2 + 16'(2 * i));
          values.push_back(bitmap_entry(i) & 64'hFFFFFFFF);
          words.push_back(ADDR_L2 + 16'(2 * i + 1));
          values.push_back(bitmap_entry(i) >> 32);
        end
      end
      foreach (groups[i])
        for (int c = 0; c < 4; c++) begin
          words.push_back(ADDR_L1 + 16'(4 * groups[i] + c));
          values.push_back(node_entry(groups[i], c));
        end
      foreach (words[i]) reg_write(words[i], values[i]);
    endtask

    // Write sparse random bitmaps to some level-2 entries
    task load_random_bitmaps(input int first, input int count);
      for (int i = first; i < first + count; i++) begin
        bit [63:0] bitmap;
        bitmap = {random(), random()} & {random(), random()} & {random(), random()};
        if (bitmap == 0) bitmap[i % 64] = 1;
        reg_write(ADDR_L2 + 16'(2 * i), bitmap[31:0]);
        reg_write(ADDR_L2 + 16'(2 * i + 1), bitmap[63:32]);
      end
    endtask

    task set_policy(input bit [7:0] group, input int mode, input int low, input int high);
      policy_mode[group] = mode;
      policy_low[group] = low;
      policy_high[group] = high;
    endtask

    task send_beat(input bit sop, input bit eop, input bit [7:0] group);
      beat_t beat;
      beat.sop = sop;
      beat.eop = eop;
      beat.group = group;
      beat.data = random_beat();
      beats.push_back(beat);
    endtask

    task send_cell(input bit [7:0] group);
      send_beat(1, 0, group);
      send_beat(0, 1, ~group);
    endtask

    task withdraw_cells();
      beats.delete();
      cell_offering = 0;
    endtask

    task drop_held(input int count);
      repeat (count) void'(held_releases.pop_back());
    endtask

    task release_now(input int handle, input int copy, input bit [20:0] reserved);
      release_t entry;
      entry.due = 0;
      entry.word = {reserved, copy[1:0], handle[8:0]};
      directed.push_back(entry);
    endtask

    task release_held();
      while (held_releases.size() > 0) begin
        bit [31:0] word;
        word = held_releases.pop_front();
        release_now(word[8:0], word[10:9], 21'd0);
      end
    endtask

    task wait_releases_sent(input int limit);
      int waited;
      waited = 0;
      while ((directed.size() > 0 || rel_offering) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (directed.size() > 0 || rel_offering) fail("releases were not accepted");
    endtask

    // Pulse the core reset, dropping the offered cell with it
    task core_reset(input int low_cycles);
      @(posedge core_clk);
      core_reset_level = 0;
      cycles(1);
      withdraw_cells();
      cycles(low_cycles - 1);
      core_reset_level = 1;
      cycles(2);
    endtask

    task wait_count_ready();
      int waited;
      waited = 0;
      while (rel_ready !== 1'b1 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (rel_ready !== 1'b1) fail("rel_ready did not rise after reset");
      cycles(4);
    endtask

    // Start every run from all three resets
    task bring_up();
      fork
        tap.reset(5);
      join_none
      ring.wait_cycles(6);
      ring.reset_released = 1;
      core_reset_level = 1;
      wait_count_ready();
      tap.wait_done();
      ring.wait_sent();
      $display("reset done at cycle %0d: rd_ready after %0d cycles, rel_ready after %0d", cycle, rd_ready_back,
               rel_ready_back);
    endtask

    task enable_admission();
      reg_write(ADDR_CONTROL, 32'd1);
    endtask

    task auto_traffic(input bit [7:0] groups [$], input int gap);
      auto_groups = groups;
      cell_gap_percent = gap;
      auto_cells = 1;
    endtask

    // Drive memory test through the TAP
    task mbist_request(input bit value, output bit captured);
      bit [3:0] ir;
      bit [63:0] out;
      tap.shift_ir(IR_MBIST_CTRL, ir);
      if (ir !== 4'b0001) fail($sformatf("IR capture %b", ir));
      tap.shift_dr({63'd0, value}, 1, out);
      captured = out[0];
    endtask

    task mbist_status(output bit [15:0] status);
      bit [3:0] ir;
      bit [63:0] out;
      tap.shift_ir(IR_MBIST_STATUS, ir);
      tap.shift_dr(64'd0, 16, out);
      status = out[15:0];
    endtask

    task mbist_poll(input int limit, output bit [15:0] status);
      int polls;
      polls = 0;
      status = '0;
      while (!status[14] && polls < limit) begin
        mbist_status(status);
        polls++;
      end
      if (!status[14]) fail($sformatf("memory test not done after %0d polls, status 0x%04h", polls, status));
    endtask

    // Start memory test and watch the ports until it ends
    task start_mbist();
      bit captured;
      longint lag;
      mbist_request(0, captured);
      mbist_request(1, captured);
      if (captured !== 1'b0) fail("MBIST_CTRL captured a request before the start");
      @(posedge core_clk);
      lag = longint'(($realtime - tap.update_time) / period_ns);
      mbist_start = cycle - lag;
      model.memory_test_started();
      mbist_from = mbist_start + 12;
      if (mbist_from < cycle) mbist_from = cycle;
      mbist_begin = 0;
      mbist_end = 0;
      mbist_watch = 1;
    endtask

    // Wait for the end of memory test and read its result
    task finish_mbist(input string label);
      bit [15:0] status;
      mbist_poll(40, status);
      if (status[13:0] != 0) fail($sformatf("memory test fail bits 0x%04h", status[13:0]));
      if (status[15]) fail("memory test still running with done set");
      while (mbist_watch) @(posedge core_clk);
      if (!mbist_reported) $display("FIGURE mbist_cycles %0d", mbist_end - mbist_start);
      mbist_reported = 1;
      $display("memory test %s: ports low for %0d cycles", label, mbist_end - mbist_begin);
      if (mbist_end - mbist_start > 50000) fail("memory test took more than 50,000 cycles");
      if (mbist_end - mbist_begin < 2400) fail("memory test ended too soon to have run March C-");
    endtask

    // Memory test with ring requests and port accesses while it runs
    task run_mbist(input string label);
      bit [31:0] data;
      bit [1:0] ring_status;
      bit ok;
      start_mbist();
      cycles(40);
      reg_read(ADDR_STATUS, data);
      if (!data[3]) fail($sformatf("STATUS 0x%08h does not show memory test running", data));
      ring.access(0, ADDR_L1 + 16'd4, 32'd0, 64, ring_status, data, ok);
      if (!ok || ring_status != 3) fail($sformatf("table read during memory test answered with status %0d", ring_status));
      ring.access(1, ADDR_L2 + 16'd3, 32'd0, 64, ring_status, data, ok);
      if (!ok || ring_status != 3) fail($sformatf("table write during memory test answered with status %0d", ring_status));
      reg_expect_value(ADDR_CONTROL, 32'd0, "CONTROL during memory test");
      send_cell(G_FAB2);
      release_now(3, 0, 0);
      read_directed.push_back({9'd3, 1'b0});
      finish_mbist(label);
      cycles(100);
      reg_expect_value(ADDR_CONTROL, 32'd0, "CONTROL after memory test");
    endtask

    // Check that no memory test starts for a while
    task expect_no_mbist(input int span);
      bit [31:0] data;
      bit [15:0] status;
      check_rd_ready_high = 1;
      cycles(span);
      reg_read(ADDR_STATUS, data);
      if (data[3]) fail("memory test started by itself");
      mbist_status(status);
      if (status[15] || status[14]) fail($sformatf("memory test status 0x%04h after a core reset", status));
      check_rd_ready_high = 0;
    endtask

    // Runs

    task run_workload();
      bit [7:0] groups [$];
      real cell_interval;
      real descriptor_interval;
      real release_interval;
      groups = '{G_FAB2, G_PORT2};
      bring_up();
      load_tables(groups);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 20, 200);
      set_policy(G_PORT2, POLICY_RANDOM, 20, 200);
      window_start_cells = cells_total + 300;
      window_end_cells = cells_total + 2300;
      window_phase = 1;
      read_auto = 1;
      auto_traffic(groups, 0);
      while (window_phase != 3) @(posedge core_clk);
      stop_traffic(3000);
      check_registers("after the workload");
      if (window_phase != 3) begin
        fail("the throughput window did not complete");
        return;
      end

      cell_interval = real'(window_end_cycle - window_start_cycle) / real'(window_end_cells - window_start_cells);
      descriptor_interval = real'(window_last_desc_cycle - window_first_desc_cycle) /
                            real'(window_last_desc_index - window_first_desc_index);
      release_interval = real'(window_release_offered) / real'(window_release_accepted);
      $display("FIGURE cell_interval %0.4f", cell_interval);
      $display("FIGURE descriptor_interval %0.4f", descriptor_interval);
      $display("FIGURE release_interval %0.4f", release_interval);
      $display("FIGURE cycles %0d", cycle);
      if (cell_interval > 2.0) fail("cell interval above 2.0");
      if (descriptor_interval > 1.0) fail("descriptor interval above 1.0");
      if (release_interval > 1.0) fail("release interval above 1.0");
    endtask

    task run_idle();
      bit [7:0] groups [$];
      groups = '{G_FAB2};
      bring_up();
      load_tables(groups);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 5, 30);
      repeat (20) send_cell(G_FAB2);
      wait_quiet(2000);
      check_registers("before the idle window");

      $display("FIGURE idle_start_ns %0.1f", $realtime);
      check_quiet_ports = 1;
      check_rd_ready_high = 1;
      for (int i = 0; i < 3000; i++) begin
        @(posedge core_clk);
        if (cell_ready !== 1'b1 || rel_ready !== 1'b1) begin
          fail("cell_ready or rel_ready low in the idle window");
          break;
        end
      end
      check_quiet_ports = 0;
      check_rd_ready_high = 0;
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      check_registers("after the idle window");
    endtask

    task run_fanout64();
      bit [7:0] groups [$];
      groups = '{G_FAB2, G_PORT2, G_P64, G_MAX, G_SCATTER};
      bring_up();
      load_tables(groups);
      load_random_bitmaps(12, 4);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 1, 40);
      set_policy(G_PORT2, POLICY_RANDOM, 2, 6);
      set_policy(G_P64, POLICY_BUNCH, 0, 4);
      set_policy(G_MAX, POLICY_BUNCH, 0, 3);
      set_policy(G_SCATTER, POLICY_RANDOM, 1, 30);
      read_auto = 1;
      for (int i = 0; i < 160; i++) begin
        int pick;
        pick = range(0, 99);
        if (pick < 20) send_cell(G_P64);
        else if (pick < 23) send_cell(G_MAX);
        else if (pick < 60) send_cell(G_FAB2);
        else send_cell(G_PORT2);
        // let the beat queue run dry now and then
        if (range(0, 9) == 0) while (beats.size() > 0) @(posedge core_clk);
      end
      stop_traffic(20000);
      check_registers("after the 64-port traffic");

      // Fill every context with all 256 ports, then with random bitmaps. A run of 32 cells
      // occupies every context at once, because each cell stays far longer than the next
      // one takes to arrive.
      $display("context sweep at cycle %0d", cycle);
      read_auto = 1;
      repeat (32) send_cell(G_MAX);
      repeat (32) send_cell(G_SCATTER);
      stop_traffic(30000);
      check_registers("after the context sweep");
    endtask

    // Fill every handle with single-copy cells whose releases are held
    task fill_handles();
      for (int i = 0; i < 512; i++) send_cell(G_FAB1);
      wait_descriptors(descriptors_total + 512, 4000);
      cycles(40);
      if (model.allocated_count != 512) fail($sformatf("%0d handles allocated after the fill", model.allocated_count));
      reg_expect_value(ADDR_HANDLES, 32'd512, "HANDLES after the fill");
    endtask

    // Fill every handle again with dropped cells in between, the last ones with nearly every handle held
    task fill_with_drops();
      longint dropped;
      dropped = model.stats[STAT_CELLS_DROPPED];
      for (int i = 0; i < 512; i++) begin
        send_cell(G_FAB1);
        if (i % 8 == 7 || (i >= 496 && i < 511)) send_cell(G_DROP);
      end
      wait_descriptors(descriptors_total + 512, 5000);
      cycles(40);
      $display("refilled every handle with %0d dropped cells in between", model.stats[STAT_CELLS_DROPPED] - dropped);
      if (model.allocated_count != 512) fail($sformatf("%0d handles allocated after the refill", model.allocated_count));
      reg_expect_value(ADDR_HANDLES, 32'd512, "HANDLES after the refill");
    endtask

    // Take the held release of a handle of the given parity out of the held list
    function int take_held(input int parity);
      foreach (held_releases[i]) begin
        if (held_releases[i][0] == parity[0]) begin
          int handle;
          handle = held_releases[i][8:0];
          held_releases.delete(i);
          return handle;
        end
      end
      return -1;
    endfunction

    task expect_handles(input int count, input string when);
      cycles(30);
      reg_expect_value(ADDR_HANDLES, count, $sformatf("HANDLES %s", when));
    endtask

    task run_release_errors();
      bit [7:0] groups [$];
      bit [63:0] out;
      int handle;
      longint errors_expected;
      longint cells_before;
      longint firsts;
      groups = '{G_FAB1, G_FAB4, G_SPARSE, G_FAB2, G_DROP};
      bring_up();

      // check the identity and reset values
      reg_expect_value(ADDR_ID, ID_VALUE, "ID");
      tap.shift_dr(64'd0, 32, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads 0x%08h", out[31:0]));
      check_registers("after reset");

      load_tables(groups);
      enable_admission();
      fill_handles();

      // one free handle, taken by a four-copy cell
      send_cell(G_FAB4);
      cycles(40);
      if (cells_total != 512) fail("a cell was accepted with no free handle");
      handle = take_held(0);
      release_now(handle, 0, 0);
      wait_first_descriptors(first_descriptors + 1, 500);
      wait_descriptors(descriptors_total + 3, 100);
      drop_held(4);
      if (desc_words[desc_words.size() - 1][8:0] != handle) fail("the four-copy cell did not get the only free handle");
      handle = desc_words[desc_words.size() - 1][8:0];
      for (int c = 0; c < 4; c++) release_now(handle, c, 0);

      // invalid copies on a handle whose last owner had all four
      send_cell(G_FAB1);
      wait_first_descriptors(first_descriptors + 1, 500);
      drop_held(1);
      if (desc_words[desc_words.size() - 1][8:0] != handle) fail("the single-copy cell did not get the only free handle");
      handle = desc_words[desc_words.size() - 1][8:0];
      send_cell(G_FAB4);
      cells_before = cells_total;
      errors_expected = 0;
      release_now(handle, 3, 0);
      release_now(handle, 1, 0);
      release_now(handle, 2, 0);
      errors_expected += 3;
      wait_releases_sent(100);
      expect_handles(512, "after invalid-copy releases");
      expect_release_error("after invalid-copy releases");
      if (cells_total != cells_before) fail("a handle was freed by a release of an invalid copy");
      release_now(handle, 0, 0);

      // duplicate and wrong-copy releases while other copies are open
      wait_first_descriptors(first_descriptors + 1, 500);
      wait_descriptors(descriptors_total + 3, 100);
      drop_held(4);
      handle = desc_words[desc_words.size() - 1][8:0];
      send_cell(G_SPARSE);
      cells_before = cells_total;
      release_now(handle, 0, 0);
      release_now(handle, 0, 0);
      release_now(handle, 0, 21'h1FFFFF);
      errors_expected += 2;
      wait_releases_sent(100);
      expect_handles(512, "after duplicate releases");
      release_now(handle, 1, 0);
      release_now(handle, 2, 0);
      release_now(handle, 1, 0);
      release_now(handle, 2, 21'h155555);
      errors_expected += 2;
      wait_releases_sent(100);
      expect_handles(512, "after wrong-copy releases");
      if (cells_total != cells_before) fail("a handle was freed early by a duplicate release");
      release_now(handle, 3, 21'h1FFFFF);

      // sparse cell: invalid copies, then late releases once it is free
      wait_first_descriptors(first_descriptors + 1, 500);
      wait_descriptors(descriptors_total + 2, 100);
      drop_held(3);
      handle = desc_words[desc_words.size() - 1][8:0];
      release_now(handle, 1, 0);
      release_now(handle, 3, 0);
      release_now(handle, 2, 0);
      release_now(handle, 0, 0);
      release_now(handle, 0, 0);
      errors_expected += 3;
      wait_releases_sent(100);
      expect_handles(512, "with one port copy open");
      release_now(handle, 2, 0);
      release_now(handle, 2, 0);
      release_now(handle, 0, 0);
      errors_expected += 2;
      wait_releases_sent(100);
      expect_handles(511, "after late releases");
      reg_expect_value(ADDR_STATS + STAT_RELEASE_ERRORS, errors_expected, "RELEASE_ERRORS");
      if (model.stats[STAT_RELEASE_ERRORS] != errors_expected) fail("bench and model disagree on release errors");

      // free every fill handle, then release free handles with stale counts
      held_releases.delete();
      for (int h = 0; h < 512; h++)
        if (model.allocated[h]) release_now(h, 0, 0);
      wait_releases_sent(2000);
      expect_handles(0, "after every release");
      for (int i = 0; i < 16; i++) release_now(range(0, 511), range(0, 1), 0);
      wait_releases_sent(200);
      check_registers("after free-handle releases");

      // refill every handle, with dropped cells among them
      fill_with_drops();

      // drop a cell on the only free handle, then send two cells back to back for it
      handle = take_held(1);
      release_now(handle, 0, 0);
      wait_releases_sent(100);
      expect_handles(511, "with one handle free");
      cells_before = cells_total;
      send_cell(G_DROP);
      wait_cells(cells_before + 1, 200);
      expect_handles(511, "after a dropped cell on the last free handle");
      firsts = first_descriptors;
      send_cell(G_FAB1);
      send_cell(G_FAB1);
      wait_first_descriptors(firsts + 1, 500);
      cycles(100);
      if (cells_total != cells_before + 2)
        fail($sformatf("%0d cells accepted on one free handle after a dropped cell", cells_total - cells_before - 1));
      if (first_descriptors != firsts + 1) fail("a second cell got a descriptor with no handle free");
      expect_handles(512, "after the dropped cell's handle was reused");

      // check that the second cell is not counted while it waits
      if (model.waiting != null) $display("second cell waiting with both beats transferred");
      else $display("second cell held at the port with %0d beats not transferred", beats.size());
      reg_expect(ADDR_STATS + STAT_CELLS_ACCEPTED, "CELLS_ACCEPTED with a cell waiting for a handle");

      // free one handle and check that the waiting cell takes it
      firsts = first_descriptors;
      handle = take_held(0);
      release_now(handle, 0, 0);
      wait_first_descriptors(firsts + 1, 500);
      if (cells_total != cells_before + 3) fail("the waiting cell was not accepted when a handle was freed");
      if (desc_words[desc_words.size() - 1][8:0] != handle) fail("the waiting cell did not get the freed handle");
      expect_handles(512, "after the waiting cell was accepted");
      reg_expect(ADDR_STATS + STAT_CELLS_ACCEPTED, "CELLS_ACCEPTED after the waiting cell");

      // free them all
      release_held();
      wait_quiet(4000);
      expect_handles(0, "after the refill was released");
      check_registers("after the refill");

      // check that traffic still works
      set_policy(G_FAB2, POLICY_RANDOM, 5, 30);
      set_policy(G_FAB4, POLICY_RANDOM, 1, 10);
      for (int i = 0; i < 60; i++) send_cell(i % 3 == 0 ? G_FAB4 : G_FAB2);
      stop_traffic(3000);
      check_registers("after the release errors");

      release_error_flag();
    endtask

    // Compare STATUS.release_error alone, as other bits move with traffic
    task expect_release_error(input string when);
      logic [31:0] data;
      reg_read(ADDR_STATUS, data);
      if (data[5] !== model.release_error)
        fail($sformatf("STATUS 0x%08h %s, expected release_error %0d", data, when, model.release_error));
    endtask

    // Send one release to a free handle and wait until it is counted
    task invalid_release();
      int handle;
      do handle = range(0, 511); while (model.allocated[handle]);
      release_now(handle, range(0, 3), 0);
      wait_releases_sent(100);
      cycles(10);
    endtask

    // Line a release error up with the core edge that carries out a STATUS write
    // Only the ring timing shows that edge. The node registers the header at ring edge R, takes the
    // frame at R + 1 and raises its request at R + 2. Two synchronizer flops take the request at the
    // next two core edges, the third captures it and the fourth carries it out. A release sampled
    // at core edge E is counted, and sets the flag, at E + 4. The release is therefore sampled at
    // the last core edge before the request rises, moved by offset. At 1.176 ns and 10 ns the edges
    // of the two clocks are at least 4 ps apart, so that edge is never in doubt.
    task clear_meets_error(input int offset);
      bit [31:0] header;
      bit [1:0] status;
      logic [31:0] echo;
      bit ok;
      int handle;
      longint due;
      header = ring.header(1, 1, 6'd0, 2'd0, ADDR_STATUS);
      do handle = range(0, 511); while (model.allocated[handle]);
      due = 0;
      fork
        ring.access(1, ADDR_STATUS, 32'h20, 64, status, echo, ok);
        begin
          realtime request_rise;
          realtime sample_time;
          release_t entry;
          do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_data === header));
          request_rise = $realtime + 2 * RING_PERIOD_NS;
          sample_time = core_edge_time + ($ceil((request_rise - core_edge_time) / period_ns) - 1 + offset) * period_ns;
          due = cycle + longint'((sample_time - period_ns / 2 - cycle_time) / period_ns);
          if (due <= cycle + 1 || directed.size() != 0 || rel_offering)
            fail("no room to line a release up with the STATUS write");
          entry.due = due;
          entry.word = {21'd0, 2'd0, handle[8:0]};
          directed.push_back(entry);
        end
      join
      if (last_release_cycle != due)
        fail($sformatf("release meant for cycle %0d accepted in cycle %0d", due, last_release_cycle));
      if (!ok) fail("no response to the STATUS write");
      else if (status != 0) fail($sformatf("STATUS write answered with status %0d", status));
      model.write_status(32'h20, offset == 0);
      cycles(10);
    endtask

    // STATUS.release_error: set, held, write-one-to-clear, an error at the clearing edge, core reset
    task release_error_flag();
      bit [31:0] values [$];
      $display("release error flag checks at cycle %0d", cycle);
      reg_write(ADDR_STATUS, 32'h20);
      reg_expect(ADDR_STATUS, "STATUS after a clearing write");
      reg_write(ADDR_STATUS, 32'h20);
      reg_expect(ADDR_STATUS, "STATUS after a clearing write with the flag clear");

      // set the flag and read it back
      invalid_release();
      repeat (4) reg_expect(ADDR_STATUS, "STATUS after an invalid release");
      reg_expect(ADDR_STATS + STAT_RELEASE_ERRORS, "RELEASE_ERRORS after an invalid release");

      // write other data, bit 5 clear first
      values = '{32'h0, 32'hFFFF_FFDF, 32'h0000_FF1F, 32'h5A5A_5A5A};
      foreach (values[i]) begin
        reg_write(ADDR_STATUS, values[i]);
        reg_expect(ADDR_STATUS, $sformatf("STATUS after writing 0x%08h", values[i]));
      end
      check_registers("after STATUS writes with bit 5 clear");
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_expect(ADDR_STATUS, "STATUS after writing 0xFFFFFFFF");
      check_registers("after a STATUS write of all ones");
      invalid_release();
      reg_write(ADDR_STATUS, 32'hA5A5_A5A5);
      repeat (2) reg_expect(ADDR_STATUS, "STATUS after writing 0xA5A5A5A5");

      // Meet the clearing edge with an error
      // An error one edge early is cleared and one at the edge is kept. The two outcomes differ,
      // so a release lined up one edge off fails one of the checks.
      clear_meets_error(-1);
      reg_expect(ADDR_STATUS, "STATUS after an error one edge before the clearing write");
      clear_meets_error(0);
      reg_expect(ADDR_STATUS, "STATUS after an error at the edge of the clearing write");
      reg_expect(ADDR_STATUS, "STATUS read again");
      check_registers("after errors met by clearing writes");

      // clear it by a core reset
      core_reset(8);
      wait_count_ready();
      check_registers("after a core reset with the flag set");
    endtask

    // Sweep the release delay on the one free handle, then keep it with a held cell
    task sweep_single(input int handle, input int low, input int high, input string label);
      begin
        reuse_probe = 1;
        policy_low[G_PORT3] = low;
        send_cell(G_PORT3);
        cycles(30);
        release_now(handle, 0, 0);
        wait_first_descriptors(first_descriptors + 1, 400);
      end
      for (int d = low; d <= high; d++) begin
        for (int k = (d == low); k < 2; k++) begin
          bit [7:0] group;
          group = k == 0 ? G_PORT3 : G_FAB2;
          policy_low[group] = d;
          reuse_probe = 1;
          send_cell(group);
          wait_first_descriptors(first_descriptors + 1, 400);
        end
      end
      reuse_probe = 1;
      send_cell(G_FAB1);
      wait_first_descriptors(first_descriptors + 1, 400);
      $display("release sweep %s done at cycle %0d", label, cycle);
    endtask

    // Read one bank in every cycle while cells arrive. A beat bound for that bank must still
    // reach it, with rd_ready low for a cycle, before its descriptor can leave. Only handles of
    // the read handle's parity are freed, so the beats of every new cell queue for that bank.
    task stream_reads(input bit [8:0] handle, input bit beat, input int count);
      longint firsts;
      int sharing;
      repeat (count) release_now(take_held(handle[0]), 0, 0);
      wait_releases_sent(100);
      cycles(20);
      stream_request = {handle, beat};
      stream_stalls = 0;
      read_stream = 1;
      cycles(20);
      firsts = first_descriptors;
      repeat (count) send_cell(G_FAB1);
      wait_first_descriptors(firsts + count, 600);
      read_stream = 0;
      while (read_offering) @(posedge core_clk);
      sharing = 0;
      for (int i = desc_words.size() - count; i < desc_words.size(); i++)
        if (i >= 0 && desc_words[i][0] == handle[0]) sharing++;
      $display("reads of bank %0d: %0d of %0d cells wrote there, rd_ready low for %0d cycles", {beat, handle[0]},
               sharing, count, stream_stalls);
      if (sharing != count) fail($sformatf("%0d of %0d cells got a handle of the freed parity", sharing, count));
      if (stream_stalls == 0) fail("rd_ready never fell for beats that waited behind reads of their bank");
    endtask

    task run_hazards();
      bit [7:0] groups [$];
      groups = '{G_FAB1, G_PORT3, G_FAB2, G_P64};
      bring_up();
      load_tables(groups);
      enable_admission();
      fill_handles();

      // queue beats behind back-to-back reads of their bank
      stream_reads(9'd0, 1'b1, 12);
      stream_reads(9'd1, 1'b0, 12);

      // one handle free, so every cell reuses it
      set_policy(G_PORT3, POLICY_CELL, 0, 0);
      set_policy(G_FAB2, POLICY_CELL, 0, 0);
      sweep_single(take_held(0), 0, 10, "on an even handle");
      sweep_single(take_held(1), 0, 8, "on an odd handle");
      $display("FIGURE release_to_reuse %0d", reuse_worst);
      if (reuse_late > 0)
        fail($sformatf("%0d of %0d waiting cells were accepted later than 7 cycles after the release that freed the only handle (worst %0d)",
                       reuse_late, reuse_samples, reuse_worst));

      // Free two even handles only. The write-backs of a 64-port cell's releases hold the even
      // count port while the next cell's initial count waits, and that cell's releases meet the
      // initial count in the pending buffer, as it is written, and after.
      repeat (2) release_now(take_held(0), 0, 0);
      wait_releases_sent(100);
      cycles(20);
      for (int lag = 0; lag <= 6; lag += 6) begin
        set_policy(G_P64, POLICY_RANDOM, lag, lag);
        for (int d = 0; d <= 10; d++) begin
          longint firsts;
          firsts = first_descriptors;
          send_cell(G_P64);
          wait_first_descriptors(firsts + 1, 400);
          cycles(4);
          policy_low[G_PORT3] = d;
          send_cell(G_PORT3);
          wait_first_descriptors(firsts + 2, 400);
          cycles(20);
          while (scheduled.size() > 0 || directed.size() > 0 || rel_offering) @(posedge core_clk);
          cycles(20);
          if (model.allocated_count != 512 - 2)
            fail($sformatf("%0d handles allocated after congestion step %0d, lag %0d", model.allocated_count, d, lag));
        end
      end
      expect_handles(512 - 2, "after the congestion sweep");

      release_held();
      wait_quiet(3000);
      check_registers("after the hazard sweeps");
    endtask

    task run_parity();
      bit [7:0] groups [$];
      groups = '{G_FAB1, G_FAB2};
      bring_up();
      load_tables(groups);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 20, 60);
      auto_mode = 1;
      auto_index = 0;
      read_auto = 1;
      stall_check = 1;
      auto_traffic(groups, 0);
      wait_cells(cells_total + 920, 6000);
      auto_cells = 0;
      while (beats.size() > 0 || cell_offering) @(posedge core_clk);
      stall_check = 0;
      read_auto = 0;
      while (scheduled.size() > 0 || rel_offering || locks.size() > 0) @(posedge core_clk);
      cycles(40);
      if (model.allocated_count != held_releases.size())
        fail($sformatf("%0d handles allocated, %0d slow cells held", model.allocated_count, held_releases.size()));
      $display("slow flow holds %0d handles", held_releases.size());
      reg_expect_value(ADDR_HANDLES, held_releases.size(), "HANDLES with the slow flow held");
      release_held();
      stop_traffic(3000);
      check_registers("after the parity run");

      // Send cells one at a time
      // No initial write then waits at a grant, so neither parity is preferred and the handles
      // must take turns between even and odd.
      $display("spaced cells at cycle %0d", cycle);
      model.check_turns = 1;
      for (int i = 0; i < 16; i++) begin
        longint firsts;
        firsts = first_descriptors;
        send_cell(i % 2 == 0 ? G_FAB1 : G_FAB2);
        wait_first_descriptors(firsts + 1, 400);
        cycles(20);
      end
      model.check_turns = 0;
      release_held();
      stop_traffic(3000);
      check_registers("after the spaced cells");
    endtask

    task run_reset_core();
      bit [7:0] groups [$];
      longint late_errors;
      bit read_done;
      groups = '{G_FAB2, G_PORT2, G_WIDE};
      bring_up();
      load_tables(groups);
      reg_write(ADDR_CREDIT_LIMIT, 32'd40);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 20, 150);
      set_policy(G_PORT2, POLICY_RANDOM, 20, 150);
      set_policy(G_WIDE, POLICY_RANDOM, 20, 150);
      read_auto = 1;
      auto_traffic(groups, 10);
      cycles(700);

      // leave an even table word held over the reset
      @(posedge core_clk);
      model.hold = 32'h8012_3401;
      ring_expect_status(1, ADDR_L1 + 16'd80, 32'h8012_3401, 2'd0);

      // Reset in mid-traffic. Cells, releases and reads stay offered through it, so each
      // port sees an access in the first cycle after the reset.
      $display("core reset at cycle %0d with %0d releases owed", cycle, scheduled.size());
      @(posedge core_clk);
      core_reset_level = 0;
      cycles(2);
      foreach (live[i]) release_now(live[i], 0, 0);
      cycles(10);
      core_reset_level = 1;
      cycles(2);
      read_done = 0;
      fork
        begin
          bit [31:0] value;
          reg_read(ADDR_CREDIT_LIMIT, value);
          if (value != 32) fail($sformatf("CREDIT_LIMIT 0x%08h after a core reset", value));
          read_done = 1;
        end
      join_none
      wait_count_ready();
      $display("FIGURE rd_ready_after_reset %0d", rd_ready_back);
      $display("FIGURE rel_ready_after_reset %0d", rel_ready_back);
      if (rd_ready_back > 5) fail($sformatf("rd_ready back %0d cycles after the core reset", rd_ready_back));
      if (rel_ready_back < 64) fail($sformatf("rel_ready back %0d cycles after the core reset", rel_ready_back));
      cycles(100);
      auto_cells = 0;
      read_auto = 0;

      // late releases count as errors, and the offered cell waits
      wait_drained(3000);
      while (!read_done) @(posedge core_clk);
      late_errors = model.stats[STAT_RELEASE_ERRORS];
      $display("%0d late releases after the reset", late_errors);
      if (late_errors == 0) fail("no late release reached the block after the reset");
      check_registers("after the core reset");
      reg_write(ADDR_L1 + 16'd81, 32'h8056_7802);
      reg_expect(ADDR_L1 + 16'd80, "held table word after a core reset");
      reg_expect(ADDR_L1 + 16'd81, "table word written after a core reset");

      // recover and resume traffic
      live_clear();
      reg_write(ADDR_CREDIT_LIMIT, 32'd40);
      enable_admission();
      read_auto = 1;
      auto_traffic(groups, 10);
      cycles(1200);
      stop_traffic(3000);
      check_registers("after traffic resumed");

      // reset every domain from core_rst_n in test mode, then resume traffic
      test_mode_reset();
      live_clear();
      enable_admission();
      read_auto = 1;
      auto_traffic(groups, 10);
      cycles(600);
      stop_traffic(3000);
      check_registers("after the test-mode reset and traffic");

      // sweep core resets over table rows and ring responses
      part_reset_table_row();
      part_reset_response();
    endtask

    // Reset all three domains from core_rst_n alone in test mode, with ring_rst_n and trst_n high
    task test_mode_reset();
      bit [3:0] ir;
      bit [63:0] out;
      longint ring_fall;
      longint ring_rise;
      int during;
      int after;
      $display("test-mode reset at cycle %0d", cycle);
      tap.shift_ir(IR_BYPASS, ir);
      test_mode = 1;
      cycles(20);

      // forward a stream of response words through the reset
      ring.received.delete();
      repeat (50) ring.push(1, 1, {1'b0, 1'b0, 6'd0, 6'd0, 2'd0, 16'h0ABC});
      ring.wait_cycles(10);
      @(posedge core_clk);
      core_reset_level = 0;
      cycles(2);
      ring_fall = ring.cycle;
      cycles(100);
      core_reset_level = 1;
      cycles(2);
      ring_rise = ring.cycle;
      ring.wait_sent();
      ring.wait_cycles(4);
      during = 0;
      after = 0;
      foreach (ring.received[i]) begin
        if (ring.received[i].cycle > ring_fall + 4 && ring.received[i].cycle <= ring_rise + 1) during++;
        if (ring.received[i].cycle > ring_rise + 4) after++;
      end
      ring.received.delete();
      $display("ring words forwarded: %0d in the test-mode reset, %0d after it", during, after);
      if (during != 0) fail("the ring node forwarded words while core_rst_n was low in test mode");
      if (after == 0) fail("the ring node forwarded nothing after the test-mode reset");

      // check that the TAP is back in Test-Logic-Reset with IDCODE selected
      tap.idle(2);
      tap.shift_dr(64'd0, 32, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("data register reads 0x%08h after the test-mode reset", out[31:0]));
      test_mode = 0;
      cycles(20);
      wait_count_ready();
      check_registers("after the test-mode reset");
    endtask

    task run_reset_ring();
      bit [7:0] groups [$];
      bit [1:0] status;
      bit [31:0] data;
      bit ok;
      int tries;
      groups = '{G_FAB2, G_PORT2};
      bring_up();
      load_tables(groups);
      reg_write(ADDR_CREDIT_LIMIT, 32'd48);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 10, 80);
      set_policy(G_PORT2, POLICY_RANDOM, 10, 80);
      read_auto = 1;
      auto_traffic(groups, 5);
      cycles(400);

      // Ring reset while a read is on the ring, then a write in the first cycle after it
      $display("ring reset at cycle %0d", cycle);
      @(posedge core_clk);
      model.write_register(ADDR_CREDIT_LIMIT, 32'd44);
      ring.received.delete();
      ring.push(1, 1, ring.header(1, 0, 6'd0, 2'd0, ADDR_STATS + STAT_DESCRIPTORS));
      ring.push(1, 1, 32'd0);
      repeat (3) ring.push(1, 0, 32'd0);
      ring.reset(6);
      ring.push(1, 1, ring.header(1, 1, 6'd0, 2'd0, ADDR_CREDIT_LIMIT));
      ring.push(1, 1, 32'd44);
      ring.wait_sent();
      ring.wait_cycles(40);
      ok = 0;
      for (int i = 0; i + 1 < ring.received.size(); i += 2) begin
        bit [31:0] head;
        head = ring.received[i].data;
        if (head[31] || ring.received[i + 1].cycle != ring.received[i].cycle + 1) begin
          fail($sformatf("word 0x%08h after the ring reset is not a response frame", head));
        end else if (head[15:0] == ADDR_CREDIT_LIMIT && head[30]) begin
          ok = 1;
          if (head[17:16] != 0 || ring.received[i + 1].data != 32'd44)
            fail($sformatf("write after the ring reset answered 0x%08h 0x%08h", head, ring.received[i + 1].data));
        end else if (head[15:0] != ADDR_STATS + STAT_DESCRIPTORS || head[30]) begin
          fail($sformatf("unexpected response 0x%08h after the ring reset", head));
        end
      end
      $display("write in the first ring cycle after the reset %s", ok ? "was answered" : "was lost");
      tries = 0;
      while (!ok && tries < 3) begin
        ring.access(1, ADDR_CREDIT_LIMIT, 32'd44, 40, status, data, ok);
        tries++;
        if (ok && status != 0) fail($sformatf("status %0d after the ring reset", status));
      end
      if (!ok) fail("no response after the ring reset");
      reg_expect_value(ADDR_CONTROL, 32'd1, "CONTROL after the ring reset");
      reg_expect_value(ADDR_CREDIT_LIMIT, 32'd44, "CREDIT_LIMIT after the ring reset");
      reg_expect_value(ADDR_ID, ID_VALUE, "ID after the ring reset");
      cycles(400);
      stop_traffic(3000);
      check_registers("after the ring reset");
    endtask

    task run_reset_tap();
      bit [7:0] groups [$];
      bit [3:0] ir;
      bit [63:0] out;
      bit captured;
      bit [15:0] status;
      groups = '{G_FAB2, G_PORT2};
      bring_up();
      load_tables(groups);
      enable_admission();
      set_policy(G_FAB2, POLICY_RANDOM, 10, 80);
      set_policy(G_PORT2, POLICY_RANDOM, 10, 80);
      read_auto = 1;
      auto_traffic(groups, 5);

      // TAP reset in the middle of a shift, then the sequence from its first cycle
      mbist_request(0, captured);
      tap.shift_ir(IR_MBIST_STATUS, ir);
      tap.push_dr_partial(7);
      tap.push_reset(5);
      tap.wait_done();
      $display("TAP reset in mid-shift at cycle %0d", cycle);
      tap.shift_dr(64'd0, 32, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE 0x%08h after a TAP reset", out[31:0]));
      tap.shift_ir(IR_MBIST_CTRL, ir);
      if (ir !== 4'b0001) fail($sformatf("IR capture %b", ir));
      tap.shift_dr(64'd0, 1, out);
      if (out[0] !== 1'b0) fail("start request not low after a TAP reset");
      cycles(300);
      stop_traffic(3000);
      check_registers("after the TAP reset");

      // a running memory test goes on through a TAP reset
      start_mbist();
      cycles(300);
      tap.reset(5);
      while (mbist_watch) @(posedge core_clk);
      $display("memory test held the ports for %0d cycles across the TAP reset", mbist_end - mbist_begin);
      if (mbist_end - mbist_begin < 2400) fail("memory test stopped by the TAP reset");
      mbist_status(status);
      if (status !== 16'h4000) fail($sformatf("memory test status 0x%04h after the TAP reset", status));

      core_reset(8);
      wait_count_ready();
      load_tables(groups);
      enable_admission();
      read_auto = 1;
      auto_traffic(groups, 5);
      cycles(400);
      stop_traffic(3000);
      check_registers("after memory test and reload");
    endtask

    task ring_expect_status(input bit write, input bit [15:0] address, input bit [31:0] data,
                                      input bit [1:0] expected);
      bit [1:0] status;
      bit [31:0] value;
      bit ok;
      ring.access(write, address, data, 64, status, value, ok);
      if (!ok) fail($sformatf("no response from 0x%04h", address));
      else if (status != expected)
        fail($sformatf("%s of 0x%04h answered with status %0d, expected %0d", write ? "write" : "read",
                       address, status, expected));
    endtask

    // Send one frame that this node must forward, and check what comes out
    task ring_forward(input bit [31:0] head, input bit [31:0] body, input bit [31:0] expected_head);
      longint sent;
      ring.received.delete();
      ring.push(1, 1, head);
      ring.push(1, 1, body);
      sent = ring.cycle + 1;
      ring.wait_cycles(30);
      if (ring.received.size() != 2) begin
        fail($sformatf("%0d words came back for the frame 0x%08h", ring.received.size(), head));
      end else begin
        if (ring.received[0].data != expected_head || ring.received[1].data != body)
          fail($sformatf("frame 0x%08h 0x%08h forwarded as 0x%08h 0x%08h", head, body, ring.received[0].data,
                         ring.received[1].data));
        if (ring.received[0].cycle != sent + 2 || ring.received[1].cycle != sent + 3)
          fail($sformatf("frame sent in ring cycle %0d forwarded in cycles %0d and %0d", sent,
                         ring.received[0].cycle, ring.received[1].cycle));
      end
      ring.received.delete();
    endtask

    task run_ring();
      bit [7:0] groups [$];
      bit [15:0] unmapped [$];
      groups = '{G_FAB2, G_PORT2, G_DROP, G_SPARSE, G_MIX, G_HIGH, G_WIDE, G_FAB4};
      bring_up();

      // check reset values
      reg_expect_value(ADDR_ID, ID_VALUE, "ID");
      check_registers("after reset");

      // refuse unmapped addresses and read-only registers
      unmapped = '{16'h0005, 16'h000F, 16'h0018, 16'h0100, 16'h0FFF, 16'h1400, 16'h2200, 16'h3000, 16'hFFFF};
      foreach (unmapped[i]) begin
        ring_expect_status(0, unmapped[i], 32'd0, 2'd1);
        ring_expect_status(1, unmapped[i], 32'h12345678, 2'd1);
      end
      ring_expect_status(1, ADDR_ID, 32'h0, 2'd1);
      ring_expect_status(1, ADDR_HANDLES, 32'h3FF, 2'd1);
      for (int i = 0; i < STAT_COUNT; i++) ring_expect_status(1, ADDR_STATS + i[15:0], 32'h55, 2'd1);
      check_registers("after refused writes");

      // write the writable registers
      reg_write(ADDR_CREDIT_LIMIT, 32'hA5);
      reg_expect(ADDR_CREDIT_LIMIT, "CREDIT_LIMIT");
      reg_write(ADDR_CREDIT_LIMIT, 32'd32);
      reg_write(ADDR_STATUS, 32'h0000FFFF);
      check_registers("after a STATUS write");

      // a table row changes only when its odd word is written
      reg_write(ADDR_L1 + 16'd80, 32'h8012_3401);
      reg_write(ADDR_L1 + 16'd81, 32'h8056_7802);
      reg_expect(ADDR_L1 + 16'd80, "L1 group 20 copy 0");
      reg_expect(ADDR_L1 + 16'd81, "L1 group 20 copy 1");
      @(posedge core_clk);
      model.hold = 32'h809A_BC03;
      ring_expect_status(1, ADDR_L1 + 16'd80, 32'h809A_BC03, 2'd0);
      reg_expect(ADDR_L1 + 16'd80, "L1 group 20 copy 0 with its new value held");
      reg_write(ADDR_L1 + 16'd81, 32'h80DE_F004);
      reg_expect(ADDR_L1 + 16'd80, "L1 group 20 copy 0");
      reg_expect(ADDR_L1 + 16'd81, "L1 group 20 copy 1");
      reg_write(ADDR_L2 + 16'd40, 32'hDEAD_BEEF);
      reg_write(ADDR_L2 + 16'd41, 32'h0123_4567);
      @(posedge core_clk);
      model.hold = 32'hCAFE_F00D;
      ring_expect_status(1, ADDR_L2 + 16'd40, 32'hCAFE_F00D, 2'd0);
      reg_expect(ADDR_L2 + 16'd40, "L2 entry 20 ports 31:0 with its new value held");
      reg_write(ADDR_L2 + 16'd41, 32'h89AB_CDEF);
      reg_expect(ADDR_L2 + 16'd40, "L2 entry 20 ports 31:0");
      reg_expect(ADDR_L2 + 16'd41, "L2 entry 20 ports 63:32");

      // read the tables back
      load_tables(groups);
      foreach (groups[i])
        for (int c = 0; c < 4; c++) reg_expect(ADDR_L1 + 16'(4 * groups[i] + c), $sformatf("L1 group %0d copy %0d", groups[i], c));
      for (int i = 0; i < 256; i++) begin
        if (model.l2_known[i]) begin
          reg_expect(ADDR_L2 + 16'(2 * i), $sformatf("L2 entry %0d low", i));
          reg_expect(ADDR_L2 + 16'(2 * i + 1), $sformatf("L2 entry %0d high", i));
        end
      end

      // send known traffic with every kind of beat error and dropped cells
      enable_admission();
      foreach (groups[i]) set_policy(groups[i], POLICY_RANDOM, 3, 60);
      send_beat(0, 0, G_FAB2);
      send_beat(1, 1, G_FAB2);
      send_beat(0, 1, G_FAB2);
      send_cell(G_FAB2);
      send_beat(1, 0, G_DROP);
      send_beat(1, 0, G_PORT2);
      send_beat(0, 1, G_FAB2);
      send_beat(1, 0, G_FAB2);
      send_beat(0, 0, G_FAB2);
      send_beat(1, 0, G_FAB2);
      send_beat(1, 1, G_FAB2);
      send_cell(G_DROP);
      send_cell(G_HIGH);
      send_cell(G_MIX);
      read_auto = 1;
      for (int i = 0; i < 200; i++) send_cell(groups[range(0, groups.size() - 1)]);
      stop_traffic(5000);
      check_registers("after known traffic");
      if (model.stats[STAT_BEAT_ERRORS] != 6) fail($sformatf("bench sent %0d beat errors, meant 6", model.stats[STAT_BEAT_ERRORS]));

      // forward requests and responses
      ring_forward({1'b1, 1'b0, 6'd1, 6'd0, 2'd0, ADDR_ID}, 32'd0, {1'b1, 1'b0, 6'd0, 6'd0, 2'd0, ADDR_ID});
      ring_forward({1'b1, 1'b1, 6'd2, 6'd0, 2'd0, ADDR_CREDIT_LIMIT}, 32'h77,
                   {1'b1, 1'b1, 6'd1, 6'd0, 2'd0, ADDR_CREDIT_LIMIT});
      ring_forward({1'b1, 1'b1, 6'd63, 6'd0, 2'd0, ADDR_CONTROL}, 32'h0, {1'b1, 1'b1, 6'd62, 6'd0, 2'd0, ADDR_CONTROL});
      ring_forward({1'b0, 1'b0, 6'd0, 6'd0, 2'd0, ADDR_ID}, 32'h1234_5678, {1'b0, 1'b0, 6'd0, 6'd0, 2'd0, ADDR_ID});
      ring_forward({1'b0, 1'b1, 6'd5, 6'd0, 2'd3, ADDR_CREDIT_LIMIT}, 32'h9, {1'b0, 1'b1, 6'd5, 6'd0, 2'd3, ADDR_CREDIT_LIMIT});
      ring_forward({1'b0, 1'b0, 6'd0, 6'd0, 2'd2, 16'h2001}, 32'hFFFF_FFFF, {1'b0, 1'b0, 6'd0, 6'd0, 2'd2, 16'h2001});
      reg_expect(ADDR_CREDIT_LIMIT, "CREDIT_LIMIT after forwarded writes");
      reg_expect(ADDR_CONTROL, "CONTROL after forwarded writes");

      // drop lone request words
      ring.received.delete();
      ring.push(1, 1, {1'b1, 1'b1, 6'd0, 6'd0, 2'd0, ADDR_CREDIT_LIMIT});
      ring.wait_cycles(40);
      if (ring.received.size() != 0) fail("a lone request word was answered or forwarded");
      ring.push(1, 1, {1'b1, 1'b1, 6'd0, 6'd0, 2'd0, ADDR_CONTROL});
      ring.push(1, 0, 32'd0);
      ring.push(1, 1, {1'b1, 1'b0, 6'd0, 6'd0, 2'd0, ADDR_CREDIT_LIMIT});
      ring.wait_cycles(40);
      if (ring.received.size() != 0) fail("a request whose data word came late was answered");
      ring.received.delete();
      reg_expect(ADDR_CREDIT_LIMIT, "CREDIT_LIMIT after a lone request word");
      reg_expect(ADDR_CONTROL, "CONTROL after a broken frame");
      check_registers("after the ring checks");
    endtask

    // Fail bits of the macros deep enough to take part at an address
    function bit [13:0] macros_at(int address);
      bit [13:0] fails;
      for (int i = 0; i < 14; i++) fails[i] = address < (i < 11 ? 256 : i == 11 ? 64 : 128);
      return fails;
    endfunction

    // Core cycle, from the start estimate, in which element 2 compares its read of an address
    // Element 2 begins at operation 768 and takes two operations an address. The offset of 13 cycles was
    // found with windows of one address at 0, 63, 64, 127, 128 and 255, and the bands below keep 16
    // addresses clear of every depth boundary.
    function longint read_one_cycle(int address);
      return 13 + 768 + 2 * address;
    endfunction

    // Bound the read data of every macro over a band of addresses, as test mode does, so that the reads
    // of 1 there fail
    task bound_reads(input int first, input int last);
      while (cycle < mbist_start + read_one_cycle(first)) @(negedge core_clk);
      test_mode = 1;
      while (cycle <= mbist_start + read_one_cycle(last)) @(negedge core_clk);
      test_mode = 0;
    endtask

    // Play the tester's TAP sequence, with table requests while memory test runs
    // With a band of addresses, the read data is bounded over it and the macros deep enough must fail.
    task run_bist_sequence(input string label, input int first = -1, input int last = -1);
      bit [31:0] data;
      bit [1:0] ring_status;
      bit ok;
      int faults;
      longint lag;
      bit [13:0] fails;
      fails = first < 0 ? 14'd0 : macros_at(first);
      fork
        tap.run_bist(faults, fails);
        begin
          @(tap.bist_started);
          @(posedge core_clk);
          lag = longint'(($realtime - tap.update_time) / period_ns);
          mbist_start = cycle - lag;
          model.memory_test_started();
          mbist_from = mbist_start + 12;
          if (mbist_from < cycle) mbist_from = cycle;
          mbist_begin = 0;
          mbist_end = 0;
          mbist_watch = 1;
          fork
            begin
              cycles(40);
              reg_read(ADDR_STATUS, data);
              if (!data[3]) fail($sformatf("STATUS 0x%08h does not show memory test running", data));
              ring.access(0, ADDR_L1 + 16'd4, 32'd0, 64, ring_status, data, ok);
              if (!ok || ring_status != 3)
                fail($sformatf("table read during memory test answered with status %0d", ring_status));
              reg_expect_value(ADDR_CONTROL, 32'd0, "CONTROL during memory test");
            end
            if (first >= 0) bound_reads(first, last);
          join
        end
      join
      if (faults != 0) fail($sformatf("%0d steps of the TAP sequence captured the wrong value", faults));
      while (mbist_watch) @(posedge core_clk);
      if (!mbist_reported) $display("FIGURE mbist_cycles %0d", mbist_end - mbist_start);
      mbist_reported = 1;
      $display("memory test %s: ports low for %0d cycles, status 0x%04h, expected 0x%04h", label,
               mbist_end - mbist_begin, tap.bist_status, 16'h4000 | 16'(fails));
      if (mbist_end - mbist_begin < 2400) fail("memory test ended too soon to have run March C-");
      cycles(100);
      reg_expect_value(ADDR_CONTROL, 32'd0, "CONTROL after memory test");
    endtask

    task run_mbist_test();
      bit [7:0] groups [$];
      bit [3:0] ir;
      bit [63:0] out;
      bit captured;
      groups = '{G_FAB2, G_PORT2, G_SPARSE};
      bring_up();

      // IDCODE straight after reset, then the instruction register and BYPASS
      tap.shift_dr(64'd0, 32, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads 0x%08h", out[31:0]));
      tap.shift_ir(IR_BYPASS, ir);
      if (ir !== 4'b0001) fail($sformatf("IR captures %b", ir));
      tap.shift_dr(64'hB5, 9, out);
      if (out[8:0] !== 9'h16A) fail($sformatf("BYPASS shifted out 0x%03h", out[8:0]));
      tap.shift_ir(4'b0101, ir);
      tap.shift_dr(64'h3, 3, out);
      if (out[2:0] !== 3'b110) fail($sformatf("unused instruction shifted out %b", out[2:0]));
      tap.shift_ir(IR_IDCODE, ir);
      tap.shift_dr(64'd0, 32, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads 0x%08h", out[31:0]));

      load_tables(groups);
      enable_admission();
      foreach (groups[i]) set_policy(groups[i], POLICY_RANDOM, 5, 60);
      read_auto = 1;
      for (int i = 0; i < 80; i++) send_cell(groups[range(0, 2)]);
      stop_traffic(3000);

      // memory test by the tester's sequence
      run_bist_sequence("after traffic");

      // bound one band of addresses a pass, failing these: all 14 macros, all but the 64-word one, the 256-word ones
      run_bist_sequence("with addresses 16 to 47 bounded", 16, 47);
      run_bist_sequence("with addresses 80 to 111 bounded", 80, 111);
      run_bist_sequence("with addresses 160 to 223 bounded", 160, 223);

      // recover as documented
      core_reset(8);
      wait_count_ready();
      load_tables(groups);
      enable_admission();
      read_auto = 1;
      for (int i = 0; i < 60; i++) send_cell(groups[range(0, 2)]);
      stop_traffic(3000);
      check_registers("after memory test and reload");

      // request raised while the core is in reset: no start
      @(posedge core_clk);
      core_reset_level = 0;
      tap.reset(5);
      mbist_request(1, captured);
      cycles(20);
      core_reset_level = 1;
      wait_count_ready();
      expect_no_mbist(3000);
      reg_expect(ADDR_L1 + 16'(4 * G_SPARSE + 2), "table word after a request held high");

      // a low then high request starts it
      run_mbist("after a fresh edge");

      // request left high over a core reset: no start
      core_reset(8);
      wait_count_ready();
      expect_no_mbist(3000);
      mbist_request(0, captured);

      core_reset(8);
      wait_count_ready();
      load_tables(groups);
      enable_admission();
      read_auto = 1;
      for (int i = 0; i < 60; i++) send_cell(groups[range(0, 2)]);
      stop_traffic(3000);
      check_registers("at the end");

      // sweep a core reset over the status capture
      part_reset_mbist_status();
    endtask

    task run_restart();
      bit [7:0] groups [$];
      bit [1:0] status;
      bit [31:0] data;
      bit ok;
      bit captured;
      longint count;
      groups = '{G_FAB1, G_FAB2};
      bring_up();
      load_tables(groups);
      enable_admission();

      // core reset with held single-copy cells on the handles the allocator takes first
      set_policy(G_FAB2, POLICY_RANDOM, 100, 200);
      for (int i = 0; i < 24; i++) send_cell(i % 3 == 2 ? G_FAB2 : G_FAB1);
      wait_cells(cells_total + 24, 400);
      cycles(30);
      auto_traffic(groups, 0);
      cycles(20);
      auto_cells = 0;
      core_reset(10);
      wait_count_ready();

      // old releases of every handle, the prefetched ones among them, are errors
      release_held();
      for (int h = 0; h < 512; h++) release_now(h, 0, 0);
      wait_quiet(5000);
      $display("%0d late releases counted as errors", model.stats[STAT_RELEASE_ERRORS]);
      check_registers("after the late releases");

      // no handle is issued twice: fill every handle once
      live_clear();
      enable_admission();
      fill_handles();
      count = cells_total;
      send_cell(G_FAB1);
      cycles(60);
      if (cells_total != count) fail("a cell was admitted with every handle held");
      release_held();
      wait_quiet(4000);
      release_held();
      wait_quiet(1000);
      check_registers("after the fill");

      // enable cleared and set again with descriptors owed: no second credit load
      core_reset(8);
      wait_count_ready();
      reg_write(ADDR_CREDIT_LIMIT, 32'd3);
      credit_mode = 1;
      credit_grant = 0;
      set_policy(G_FAB2, POLICY_HOLD, 0, 0);
      enable_admission();
      count = descriptors_total;
      send_cell(G_FAB2);
      send_cell(G_FAB2);
      cycles(150);
      if (descriptors_total - count != 3) fail($sformatf("%0d descriptors sent on 3 credits", descriptors_total - count));
      reg_write(ADDR_CONTROL, 32'd0);
      reg_write(ADDR_CONTROL, 32'd1);
      cycles(200);
      if (descriptors_total - count != 3) fail("clearing and setting CONTROL.enable reloaded the credit counter");
      reg_read(ADDR_STATUS, data);
      if (data[4] !== 1'b1 || data[15:8] !== 8'd0) fail($sformatf("STATUS 0x%08h with every credit taken", data));
      if (data[2] !== 1'b0) fail($sformatf("STATUS 0x%08h shows idle with a descriptor still owed", data));
      credit_grant = 3;
      cycles(60);
      if (descriptors_total - count != 4) fail("a returned credit did not release the last descriptor");
      credit_grant = 1;
      cycles(20);
      credit_mode = 0;
      release_held();
      wait_quiet(2000);
      check_registers("after the enable toggle");

      // a CONTROL write pending when a core reset ends is refused
      @(posedge core_clk);
      core_reset_level = 0;
      fork
        begin
          ring.access(1, ADDR_CONTROL, 32'd1, 200, status, data, ok);
          if (!ok) fail("no response to the CONTROL write pending over a core reset");
          else if (status != 2) fail($sformatf("CONTROL write pending over a core reset answered with status %0d", status));
        end
        begin
          ring.wait_cycles(14);
          @(posedge core_clk);
          core_reset_level = 1;
        end
      join
      wait_count_ready();
      send_cell(G_FAB1);
      cycles(150);
      if (beats.size() == 0 && !cell_offering) fail("a cell was admitted after the refused CONTROL write");
      reg_expect_value(ADDR_CONTROL, 32'd0, "CONTROL after the refused write");
      check_registers("after the refused write");

      // memory test does not start by itself after a core reset with the request high
      run_mbist("before the core reset");
      core_reset(8);
      wait_count_ready();
      expect_no_mbist(3000);
      mbist_request(0, captured);

      load_tables(groups);
      enable_admission();
      set_policy(G_FAB1, POLICY_RANDOM, 10, 60);
      set_policy(G_FAB2, POLICY_RANDOM, 10, 60);
      read_auto = 1;
      for (int i = 0; i < 80; i++) send_cell(groups[range(0, 1)]);
      stop_traffic(3000);
      check_registers("at the end");
    endtask

    // Poll STATUS until the count tables are cleared
    task wait_status_ready(input int limit);
      logic [31:0] data;
      int polls;
      polls = 0;
      data = '0;
      while (!data[1] && polls < limit) begin
        reg_read(ADDR_STATUS, data);
        polls++;
      end
      if (!data[1]) fail($sformatf("STATUS.ready not set after %0d reads", polls));
    endtask

    // Read both words of a table row and compare them with the model
    task expect_row(input bit [15:0] even_address, input string when);
      reg_expect(even_address, $sformatf("even word 0x%04h %s", even_address, when));
      reg_expect(even_address + 16'd1, $sformatf("odd word 0x%04h %s", even_address + 16'd1, when));
    endtask

    // Repeat a write that was answered with status 2, as the recovery after a core reset does
    task repeat_refused(input bit [15:0] address, input bit [31:0] data, input bit [1:0] first_status);
      bit [1:0] status;
      logic [31:0] echo;
      bit ok;
      if (first_status != 2) return;
      ring.access(1, address, data, 64, status, echo, ok);
      if (!ok) fail($sformatf("no response to the repeated write of 0x%04h", address));
      else if (status != 0) fail($sformatf("repeated write of 0x%04h answered with status %0d", address, status));
    endtask

    // Send the odd word and pull the core reset some core cycles after its header enters the node
    task odd_meets_reset(input bit [15:0] address, input bit [31:0] data, input int offset, input int low_cycles,
                         output bit [1:0] status);
      bit [31:0] header;
      logic [31:0] echo;
      bit ok;
      header = ring.header(1, 1, 6'd0, 2'd0, address);
      fork
        ring.access(1, address, data, 200, status, echo, ok);
        begin
          do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_data === header));
          cycles(offset);
          core_reset(low_cycles);
        end
      join
      if (!ok) fail($sformatf("no response to the write of 0x%04h met by a core reset", address));
      else if (status != 0 && status != 2)
        fail($sformatf("write of 0x%04h met by a core reset answered with status %0d", address, status));
      else if (status == 2 && echo !== data)
        fail($sformatf("write of 0x%08h to 0x%04h answered with status 2 and data 0x%08h", data, address, echo));
    endtask

    // Table rows met by a core reset, part of reset_core
    task part_reset_table_row();
      bit [1:0] status;
      logic [31:0] echo;
      logic [31:0] low;
      logic [31:0] high;
      bit ok;
      bit [15:0] row;
      bit [31:0] even_word;
      bit [31:0] odd_word;
      int written_early;
      int refused;
      int done;
      $display("table rows met by a core reset from cycle %0d", cycle);
      row = ADDR_L2 + 16'd2 * 16'd37;

      // write the row, then a new even word
      reg_write(row, 32'h2222_2222);
      reg_write(row + 16'd1, 32'h1111_1111);
      expect_row(row, "as first written");
      reg_write(row, 32'hAAAA_5FF5);

      // send the odd word while the core is in reset, and repeat it once ready
      $display("odd word sent in a core reset at cycle %0d", cycle);
      model.write_register(row + 16'd1, 32'hBBBB_55E0);
      fork
        core_reset(80);
        begin
          cycles(20);
          ring.access(1, row + 16'd1, 32'hBBBB_55E0, 200, status, echo, ok);
        end
      join
      if (!ok) fail("no response to the odd word sent in a core reset");
      else if (status != 2) fail($sformatf("odd word pending at the end of a core reset answered with status %0d", status));
      wait_status_ready(20);
      repeat_refused(row + 16'd1, 32'hBBBB_55E0, status);
      expect_row(row, "after the odd word was repeated");

      // reset between the two words, odd word sent after it
      $display("core reset between the even and odd words at cycle %0d", cycle);
      row = ADDR_L1 + 16'd4 * 16'd90 + 16'd2;
      reg_write(row, 32'h8012_3456);
      core_reset(80);
      wait_status_ready(20);
      reg_write(row + 16'd1, 32'h80AB_CDEF);
      expect_row(row, "with a core reset between its words");

      // Sweep the reset start over the odd write
      // A write carried out just before the reset can still be answered with status 2. Its row
      // is then written before the repeat, and the repeat must write it again the same.
      written_early = 0;
      refused = 0;
      done = 0;
      for (int offset = 0; offset <= 40; offset++) begin
        row = offset % 2 == 0 ? ADDR_L2 + 16'd2 * 16'(64 + offset / 2) : ADDR_L1 + 16'd4 * 16'(100 + offset / 2);
        even_word = random();
        odd_word = random();
        reg_write(row, even_word);
        model.write_register(row + 16'd1, odd_word);
        odd_meets_reset(row + 16'd1, odd_word, offset, 8, status);
        wait_status_ready(20);
        if (status == 2) begin
          reg_read(row, low);
          reg_read(row + 16'd1, high);
          if (low === even_word && high === odd_word) written_early++;
          else refused++;
        end else begin
          done++;
        end
        repeat_refused(row + 16'd1, odd_word, status);
        expect_row(row, $sformatf("with a core reset %0d core cycles into its odd write", offset));
      end
      $display("reset sweep over the odd write: %0d done, %0d refused, %0d carried out and answered with status 2",
               done, refused, written_early);
      if (done == 0 || refused == 0 || written_early == 0)
        fail("the reset sweep missed a case: done, refused, or carried out and answered with status 2");

      // check that the test-mode reset clears the holding register
      row = ADDR_L2 + 16'd2 * 16'd38;
      reg_write(row, 32'h5A5A_0F0F);
      test_mode_reset();
      reg_write(row + 16'd1, 32'h0000_FFFF);
      expect_row(row, "written across a test-mode reset");
      check_registers("after the row writes");
    endtask

    // Send one request and pull the core reset some core cycles after its header enters the node.
    // Returns the status, the data, and how long after the reset pin rose the response header left.
    task request_meets_reset(input bit write, input bit [15:0] address, input bit [31:0] data, input int offset,
                             input int low_cycles, output bit [1:0] status, output logic [31:0] answer,
                             output realtime after_reset);
      bit [31:0] header;
      bit ok;
      realtime rise_time;
      realtime response_time;
      header = ring.header(1, write, 6'd0, 2'd0, address);
      rise_time = 0;
      response_time = 0;
      fork
        ring.access(write, address, data, 200, status, answer, ok);
        begin
          do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_data === header));
          fork
            begin
              cycles(offset);
              @(posedge core_clk);
              core_reset_level = 0;
              cycles(low_cycles);
              core_reset_level = 1;
              @(posedge core_rst_n);
              rise_time = $realtime;
            end
            begin
              do @(negedge ring_clk); while (!(ring_out_valid === 1'b1 && ring_out_data[31] === 1'b0));
              response_time = $realtime;
            end
          join
        end
      join
      after_reset = response_time - rise_time;
      if (!ok) fail($sformatf("no response to the %s of 0x%04h met by a core reset", write ? "write" : "read", address));
    endtask

    // Check one response to a request met by a core reset, and repeat a refused one
    // A status 2 is only given to a request pending when the reset ends, 16 core cycles after it, and
    // the acknowledge then takes two ring edges to cross and one more to be loaded. A status 2 that
    // leaves sooner is either a response changed while the ring side took it or an answer that did
    // not wait for a ring side still loading the response from before the reset.
    task check_reset_response(input bit write, input bit [15:0] address, input bit [31:0] data,
                              input bit [31:0] expected, input int offset, input int low_cycles,
                              output bit refused);
      bit [1:0] status;
      logic [31:0] answer;
      realtime after_reset;
      string request;
      bit ok;
      request = $sformatf("%s of 0x%04h with a %0d-cycle core reset %0d core cycles after its header",
                          write ? "write" : "read", address, low_cycles, offset);
      request_meets_reset(write, address, data, offset, low_cycles, status, answer, after_reset);
      refused = status == 2;
      if (status == 0) begin
        if (answer !== expected) fail($sformatf("%s answered as done with 0x%08h, expected 0x%08h", request, answer, expected));
        return;
      end
      if (status != 2) begin
        fail($sformatf("%s answered with status %0d and 0x%08h", request, status, answer));
        return;
      end
      if (after_reset < 16 * period_ns + 2 * RING_PERIOD_NS)
        fail($sformatf("%s answered with status 2 and 0x%08h, leaving %0.1f ns %s the reset pin rose", request, answer,
                       after_reset < 0 ? -after_reset : after_reset, after_reset < 0 ? "before" : "after"));
      if (answer !== (write ? data : 32'd0))
        fail($sformatf("%s answered with status 2 and data 0x%08h", request, answer));

      // repeat the refused request, as the recovery does
      ring.access(write, address, data, 64, status, answer, ok);
      if (!ok) fail($sformatf("no response to the repeated %s", request));
      else if (status != 0 || answer !== expected)
        fail($sformatf("repeated %s answered with status %0d and 0x%08h", request, status, answer));
    endtask

    // Ring responses met by a core reset, part of reset_core
    task part_reset_response();
      bit [1:0] status;
      logic [31:0] answer;
      realtime start;
      realtime latency;
      bit ok;
      bit refused;
      int span;
      int reads_refused;
      int writes_refused;
      int short_refused;
      $display("ring responses met by a core reset from cycle %0d", cycle);

      // time a plain read of ID from its header to its response
      fork
        ring.access(0, ADDR_ID, 32'd0, 64, status, answer, ok);
        begin
          do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_data[31] === 1'b1));
          start = $realtime;
          do @(negedge ring_clk); while (!(ring_out_valid === 1'b1 && ring_out_data[31] === 1'b0));
          latency = $realtime - start;
        end
      join
      if (!ok || status != 0 || answer !== ID_VALUE) fail($sformatf("ID read answered with status %0d and 0x%08h", status, answer));
      span = int'($ceil(latency / period_ns)) + 8;
      $display("ID read answered %0.1f ns after its header, sweeping the core reset over %0d core cycles", latency, span);

      // Sweep the reset start over the read of ID and over a STATUS write
      // The clocks are not related, so each access meets the core edges at another ring phase. The
      // long reset outlasts the ring side's load of the response, and the shortest one, four core
      // cycles, ends while the ring side may still be loading it.
      reads_refused = 0;
      writes_refused = 0;
      short_refused = 0;
      for (int offset = 0; offset <= span; offset++) begin
        check_reset_response(0, ADDR_ID, 32'd0, ID_VALUE, offset, 80, refused);
        reads_refused += refused;
        check_reset_response(1, ADDR_STATUS, 32'h5A5A_5A5A, 32'd0, offset, 80, refused);
        writes_refused += refused;
        check_reset_response(0, ADDR_ID, 32'd0, ID_VALUE, offset, 4, refused);
        short_refused += refused;
      end
      $display("reset sweep: %0d of %0d ID reads and %0d of %0d STATUS writes refused with status 2, %0d of %0d ID reads with the short reset",
               reads_refused, span + 1, writes_refused, span + 1, short_refused, span + 1);
      if (reads_refused == 0 || reads_refused > span || short_refused == 0 || short_refused > span)
        fail("the reset sweep did not reach both sides of the ID read");
      check_registers("after the reset sweep");
    endtask

    // Scan MBIST_STATUS with the core reset pin falling some time before the capture edge.
    // Returns the captured status and the lead that the core clock allowed.
    task status_meets_reset(input realtime lead, input int low_cycles, output bit [15:0] status,
                            output realtime actual_lead);
      realtime capture_time;
      realtime fall_time;
      bit [63:0] out;

      // The driver changes tms on falling edges. A DR scan pushed at a rising edge behind five
      // idle cycles passes Select-DR and Capture-DR and leaves Capture-DR eight rising edges later.
      @(posedge tck);
      capture_time = $realtime + 160.0;
      repeat (5) tap.push(1, 0, 0, 0);
      fork
        tap.shift_dr(64'd0, 16, out);
        begin
          #(capture_time - lead - $realtime);
          core_reset_level = 0;
          @(negedge core_rst_n);
          fall_time = $realtime;
          cycles(low_cycles);
          core_reset_level = 1;
        end
        begin
          #(capture_time - 5.0 - $realtime);
          if (tap.state != tap.CAPTURE_DR) fail($sformatf("TAP in state %0d, not Capture-DR, before the capture edge", tap.state));
        end
      join
      status = out[15:0];
      actual_lead = capture_time - fall_time;
    endtask

    // MBIST_STATUS capture met by a core reset, part of mbist
    task part_reset_mbist_status();
      bit [3:0] ir;
      bit [63:0] out;
      bit [15:0] status;
      bit [15:0] failing;
      realtime leads [$];
      realtime actual_lead;
      int kept;
      int cleared;
      $display("MBIST_STATUS capture met by a core reset from cycle %0d", cycle);
      failing = 16'h4000 | 16'(macros_at(160));

      // Sweep the reset's fall over the capture of MBIST_STATUS
      // Each point runs memory test with the read data bounded over addresses 160 to 223, so the
      // 256-word macros fail, selects MBIST_STATUS, waits in Run-Test/Idle and then scans it with the
      // core reset pin falling lead ns before the capture edge.
      leads = '{80.0, 60.0, 45.0, 35.0, 30.0, 27.5, 25.0, 20.0, 10.0, 2.5};
      kept = 0;
      cleared = 0;
      foreach (leads[i]) begin
        run_bist_sequence($sformatf("for a core reset %0.1f ns before the capture", leads[i]), 160, 223);
        tap.shift_ir(IR_MBIST_STATUS, ir);
        tap.shift_dr(64'd0, 16, out);
        if (out[15:0] !== failing) fail($sformatf("MBIST_STATUS reads 0x%04h again, expected 0x%04h", out[15:0], failing));
        tap.idle(10);
        status_meets_reset(leads[i], 8, status, actual_lead);
        $display("MBIST_STATUS 0x%04h with the core reset %0.1f ns before the capture", status, actual_lead);
        if (status === failing) kept++;
        else if (status === 16'h0000) cleared++;
        else fail($sformatf("MBIST_STATUS reads 0x%04h with the core reset %0.1f ns before the capture, expected 0x%04h or 0x0000",
                            status, actual_lead, failing));

        // check that the reset cleared done and the fail bits
        tap.idle(10);
        tap.shift_dr(64'd0, 16, out);
        if (out[15:0] !== 16'h0000) fail($sformatf("MBIST_STATUS reads 0x%04h after the core reset", out[15:0]));
        wait_count_ready();
      end
      $display("reset sweep over the capture: %0d kept 0x%04h, %0d cleared", kept, failing, cleared);
      if (kept == 0 || cleared == 0) fail("the reset sweep did not reach both sides of the capture");
      check_registers("after the reset sweep");
    endtask

  endclass

  bench runs;

  // Watchdog, about three times the length of each run
  initial begin
    realtime limit_ns;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "ring", "restart", "fanout64", "release_errors": limit_ns = 90000.0;
      "mbist": limit_ns = 430000.0;
      "reset_core": limit_ns = 300000.0;
      "reset_tap": limit_ns = 50000.0;
      "hazards": limit_ns = 40000.0;
      default: limit_ns = 30000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    if (!finished) begin
      fail("watchdog expired");
      end_run();
    end
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    runs = new();
    #1;
    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": runs.run_workload();
      "idle": runs.run_idle();
      "fanout64": runs.run_fanout64();
      "release_errors": runs.run_release_errors();
      "hazards": runs.run_hazards();
      "parity": runs.run_parity();
      "reset_core": runs.run_reset_core();
      "reset_ring": runs.run_reset_ring();
      "reset_tap": runs.run_reset_tap();
      "ring": runs.run_ring();
      "mbist": runs.run_mbist_test();
      "restart": runs.run_restart();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (!finished) end_run();
  end

endmodule

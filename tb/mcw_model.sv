// Multicast cell writer reference model
`timescale 1ns/1ps

package mcw_model_pkg;

  localparam int HANDLE_COUNT = 512;
  localparam int GROUP_COUNT = 256;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0001;
  localparam bit [15:0] ADDR_CREDIT_LIMIT = 16'h0002;
  localparam bit [15:0] ADDR_STATUS = 16'h0003;
  localparam bit [15:0] ADDR_HANDLES = 16'h0004;
  localparam bit [15:0] ADDR_STATS = 16'h0010;
  localparam bit [15:0] ADDR_L1 = 16'h1000;
  localparam bit [15:0] ADDR_L2 = 16'h2000;

  localparam bit [31:0] ID_VALUE = mcw_revision_pkg::ID_VALUE;
  localparam bit [31:0] IDCODE_VALUE = mcw_revision_pkg::IDCODE_VALUE;

  // statistics, in address order
  localparam int STAT_CELLS_ACCEPTED = 0;
  localparam int STAT_CELLS_DROPPED = 1;
  localparam int STAT_BEAT_ERRORS = 2;
  localparam int STAT_DESCRIPTORS = 3;
  localparam int STAT_RELEASES = 4;
  localparam int STAT_RELEASE_ERRORS = 5;
  localparam int STAT_HANDLES_FREED = 6;
  localparam int STAT_READS = 7;
  localparam int STAT_COUNT = 8;

  function automatic string stat_name(int index);
    case (index)
      STAT_CELLS_ACCEPTED: return "CELLS_ACCEPTED";
      STAT_CELLS_DROPPED: return "CELLS_DROPPED";
      STAT_BEAT_ERRORS: return "BEAT_ERRORS";
      STAT_DESCRIPTORS: return "DESCRIPTORS";
      STAT_RELEASES: return "RELEASES";
      STAT_RELEASE_ERRORS: return "RELEASE_ERRORS";
      STAT_HANDLES_FREED: return "HANDLES_FREED";
      default: return "READS";
    endcase
  endfunction

  // Data word of the response to a write that is carried out
  function automatic bit [31:0] write_echo(bit [15:0] address, bit [31:0] data);
    return address == ADDR_STATUS ? 32'd0 : data;
  endfunction

  function automatic string describe(bit [63:0] word);
    return $sformatf("handle %0d copy %0d %s port %0d fabric 0x%04h group %0d rsvd 0x%0h",
                     word[8:0], word[10:9], word[11] ? "port" : "fabric", word[17:12],
                     word[33:18], word[41:34], word[63:42]);
  endfunction

  // One accepted cell and what it still owes
  class mcw_cell;
    int unsigned serial;
    bit [7:0] group;
    bit [255:0] beat [2];
    longint accept_cycle;
    int handle;
    bit [63:0] words [$];
    int emitted;
    bit [3:0] copy_valid;
    int count [4];

    function new();
      serial = 0;
      group = 0;
      beat[0] = '0;
      beat[1] = '0;
      accept_cycle = 0;
      handle = -1;
      emitted = 0;
      copy_valid = 0;
      for (int c = 0; c < 4; c++) count[c] = 0;
    endfunction
  endclass

  typedef struct {
    longint due;
    bit check;
    int handle;
    bit beat;
    bit [255:0] data;
  } read_entry_t;

  class mcw_model;
    int errors;
    longint now;

    // multicast tables and the holding register of the even word
    bit [31:0] l1 [GROUP_COUNT * 4];
    bit l1_known [GROUP_COUNT * 4];
    bit [63:0] l2 [GROUP_COUNT];
    bit l2_known [GROUP_COUNT];
    bit [31:0] hold;

    // registers
    bit enable;
    bit [7:0] credit_limit;
    bit credit_loaded;
    int credit;
    bit release_error;
    bit [31:0] stats [STAT_COUNT];

    // handles
    bit allocated [HANDLE_COUNT];
    mcw_cell owner [HANDLE_COUNT];
    longint free_cycle [HANDLE_COUNT];
    bit bank_known [HANDLE_COUNT];
    longint bank_cycle [HANDLE_COUNT];
    bit [255:0] bank [HANDLE_COUNT][2];
    int allocated_count;

    // parity of the last grant, checked only while the bench keeps initial writes from waiting
    bit check_turns;
    bit grant_known;
    bit last_grant_odd;
    longint last_drop_serial;

    // cells waiting for descriptors, and the beat check
    mcw_cell pending [$];
    mcw_cell waiting;
    int unsigned serial;
    bit held;
    bit [7:0] held_group;
    bit [255:0] held_data;

    read_entry_t reads [$];

    function new();
      errors = 0;
      now = 0;
      for (int i = 0; i < GROUP_COUNT * 4; i++) begin
        l1[i] = '0;
        l1_known[i] = 0;
      end
      for (int i = 0; i < GROUP_COUNT; i++) begin
        l2[i] = '0;
        l2_known[i] = 0;
      end
      serial = 0;
      check_turns = 0;
      hold = '0;
      for (int h = 0; h < HANDLE_COUNT; h++) begin
        bank[h][0] = '0;
        bank[h][1] = '0;
        bank_known[h] = 0;
        bank_cycle[h] = 0;
      end
      reset_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("MISMATCH at cycle %0d: %s", now, message);
    endfunction

    // Reset of the core domain alone
    function void reset_core();
      enable = 0;
      credit_limit = 8'd32;
      credit_loaded = 0;
      credit = 0;
      release_error = 0;
      grant_known = 0;
      last_grant_odd = 0;
      last_drop_serial = -1;
      for (int i = 0; i < STAT_COUNT; i++) stats[i] = '0;
      for (int h = 0; h < HANDLE_COUNT; h++) begin
        allocated[h] = 0;
        owner[h] = null;
        free_cycle[h] = -1000;
      end
      allocated_count = 0;
      pending.delete();
      waiting = null;
      reads.delete();
      held = 0;
      held_group = 0;
      held_data = '0;
    endfunction

    // The test-mode reset also clears the holding register, which a functional core reset keeps
    function void reset_test_mode();
      reset_core();
      hold = '0;
    endfunction

    // Memory test clears the enable and destroys the tables and the payload
    function void memory_test_started();
      enable = 0;
      for (int i = 0; i < GROUP_COUNT * 4; i++) l1_known[i] = 0;
      for (int i = 0; i < GROUP_COUNT; i++) l2_known[i] = 0;
      for (int h = 0; h < HANDLE_COUNT; h++) bank_known[h] = 0;
    endfunction

    function void count(int index);
      stats[index] = stats[index] + 32'd1;
    endfunction

    // Register ring writes that are carried out
    function void write_register(bit [15:0] address, bit [31:0] data);
      int row;
      if (address == ADDR_CONTROL) begin
        enable = data[0];
        if (enable && !credit_loaded) begin
          credit_loaded = 1;
          credit = credit_limit;
        end
        if (enable) begin
          // A newly admitted cell may take any free handle and overwrite its payload
          for (int h = 0; h < HANDLE_COUNT; h++)
            if (!allocated[h]) bank_known[h] = 0;
        end
      end else if (address == ADDR_CREDIT_LIMIT) begin
        credit_limit = data[7:0];
      end else if (address == ADDR_STATUS) begin
        write_status(data, 0);
      end else if (address >= ADDR_L1 && address < ADDR_L1 + 16'h0400) begin
        row = address - ADDR_L1;
        if (row[0] == 0) begin
          hold = data;
        end else begin
          l1[row - 1] = hold;
          l1[row] = data;
          l1_known[row - 1] = 1;
          l1_known[row] = 1;
        end
      end else if (address >= ADDR_L2 && address < ADDR_L2 + 16'h0200) begin
        row = address - ADDR_L2;
        if (row[0] == 0) begin
          hold = data;
        end else begin
          l2[row / 2] = {data, hold};
          l2_known[row / 2] = 1;
        end
      end
    endfunction

    // Write STATUS. A release error counted at the edge that carries out the write keeps the flag.
    function void write_status(bit [31:0] data, bit error_same_edge);
      if (data[5] && !error_same_edge) release_error = 0;
    endfunction

    function bit writable(bit [15:0] address);
      if (address == ADDR_CONTROL || address == ADDR_CREDIT_LIMIT || address == ADDR_STATUS) return 1;
      if (address >= ADDR_L1 && address < ADDR_L1 + 16'h0400) return 1;
      if (address >= ADDR_L2 && address < ADDR_L2 + 16'h0200) return 1;
      return 0;
    endfunction

    function bit mapped(bit [15:0] address);
      if (address <= ADDR_HANDLES) return 1;
      if (address >= ADDR_STATS && address < ADDR_STATS + STAT_COUNT) return 1;
      return writable(address);
    endfunction

    // Value a quiet block returns for a register read; known is 0 where the model can't tell
    function bit [31:0] read_register(bit [15:0] address, output bit known);
      int row;
      known = 1;
      if (address == ADDR_ID) return ID_VALUE;
      if (address == ADDR_CONTROL) return {31'd0, enable};
      if (address == ADDR_CREDIT_LIMIT) return {24'd0, credit_limit};
      if (address == ADDR_STATUS) return status_word();
      if (address == ADDR_HANDLES) return allocated_count;
      if (address >= ADDR_STATS && address < ADDR_STATS + STAT_COUNT)
        return stats[address - ADDR_STATS];
      if (address >= ADDR_L1 && address < ADDR_L1 + 16'h0400) begin
        row = address - ADDR_L1;
        known = l1_known[row];
        return l1[row];
      end
      if (address >= ADDR_L2 && address < ADDR_L2 + 16'h0200) begin
        row = address - ADDR_L2;
        known = l2_known[row / 2];
        return row[0] ? l2[row / 2][63:32] : l2[row / 2][31:0];
      end
      known = 0;
      return '0;
    endfunction

    // STATUS of a quiet block with its count tables cleared
    function bit [31:0] status_word();
      bit [31:0] word;
      word = '0;
      word[0] = enable;
      word[1] = 1;
      word[2] = 1;
      word[3] = 0;
      word[4] = credit_loaded;
      word[5] = release_error;
      word[15:8] = credit_loaded ? credit[7:0] : 8'd0;
      return word;
    endfunction

    // Descriptors of a cell's group in emission order, handle field zero
    function void expand(mcw_cell item);
      bit [31:0] entry;
      bit [63:0] bitmap;
      bit [63:0] word;
      int index;
      item.words.delete();
      item.copy_valid = 0;
      for (int c = 0; c < 4; c++) begin
        item.count[c] = 0;
        index = item.group * 4 + c;
        entry = l1[index];
        if (!l1_known[index]) fail($sformatf("cell on group %0d whose level-1 node is not loaded", item.group));
        if (!entry[31]) continue;
        item.copy_valid[c] = 1;
        if (!l2_known[entry[7:0]])
          fail($sformatf("group %0d copy %0d uses level-2 entry %0d, not loaded", item.group, c, entry[7:0]));
        bitmap = l2[entry[7:0]];
        word = '0;
        word[10:9] = c[1:0];
        word[33:18] = entry[23:8];
        word[41:34] = item.group;
        if (bitmap == 0) begin
          item.words.push_back(word);
          item.count[c] = 1;
        end else begin
          word[11] = 1;
          for (int p = 0; p < 64; p++) begin
            if (bitmap[p]) begin
              word[17:12] = p[5:0];
              item.words.push_back(word);
              item.count[c]++;
            end
          end
        end
      end
    endfunction

    // Accept a cell and grant it a handle, or drop it
    function void admit(mcw_cell item, longint cycle);
      item.serial = serial;
      serial++;
      item.accept_cycle = cycle;
      expand(item);
      count(STAT_CELLS_ACCEPTED);
      if (item.words.size() == 0) begin
        // a dropped cell takes a grant that no descriptor shows
        last_drop_serial = item.serial;
        grant_known = 0;
        count(STAT_CELLS_DROPPED);
        count(STAT_HANDLES_FREED);
      end else begin
        pending.push_back(item);
      end
    endfunction

    // One beat transferred on the cell input; returns 1 when a cell was accepted
    function bit cell_beat(longint cycle, bit sop, bit eop, bit [7:0] group, bit [255:0] data);
      mcw_cell item;
      now = cycle;
      if (waiting != null) fail("beat transferred while a cell waits for a handle with cell_ready low");
      if (!held) begin
        if (sop && !eop) begin
          held = 1;
          held_group = group;
          held_data = data;
        end else begin
          count(STAT_BEAT_ERRORS);
        end
        return 0;
      end
      if (sop && !eop) begin
        count(STAT_BEAT_ERRORS);
        held_group = group;
        held_data = data;
        return 0;
      end
      held = 0;
      if (sop || !eop) begin
        count(STAT_BEAT_ERRORS);
        return 0;
      end
      item = new();
      item.group = held_group;
      item.beat[0] = held_data;
      item.beat[1] = data;

      // Park a cell that arrives with every handle taken
      // cell_ready is planned a cycle ahead, so a second beat can arrive just as the last
      // free handle goes to the cell before it. It is accepted when a release frees one.
      if (free_handles() <= 0) begin
        waiting = item;
        return 0;
      end
      admit(item, cycle);
      return 1;
    endfunction

    // One descriptor sent; returns bit 0 for the first of its cell and bit 1 for the last
    function int descriptor(longint cycle, bit [63:0] word);
      mcw_cell item;
      bit [63:0] expected;
      int handle;
      int flags;
      now = cycle;
      count(STAT_DESCRIPTORS);
      if (!credit_loaded || credit <= 0)
        fail($sformatf("descriptor sent without a credit: %s", describe(word)));
      else
        credit--;
      if (pending.size() == 0) begin
        fail($sformatf("descriptor with no cell waiting: %s", describe(word)));
        return 0;
      end
      item = pending[0];
      flags = 0;
      if (item.handle < 0) begin
        flags = 1;
        handle = word[8:0];
        if (allocated[handle])
          fail($sformatf("handle %0d granted to the cell accepted in cycle %0d while still allocated to the cell accepted in cycle %0d",
                         handle, item.accept_cycle, owner[handle].accept_cycle));
        else if (item.accept_cycle <= free_cycle[handle])
          fail($sformatf("handle %0d granted in cycle %0d, freed by the release of cycle %0d",
                         handle, item.accept_cycle, free_cycle[handle]));
        check_turn(handle, item.serial);
        if (allocated[handle]) begin
          // Keep tracking the new cell so that later checks stay meaningful
          allocated_count--;
        end
        item.handle = handle;
        allocated[handle] = 1;
        allocated_count++;
        owner[handle] = item;
        bank[handle][0] = item.beat[0];
        bank[handle][1] = item.beat[1];
        bank_known[handle] = 1;
        bank_cycle[handle] = cycle;
      end
      expected = item.words[item.emitted];
      expected[8:0] = item.handle[8:0];
      if (word !== expected)
        fail($sformatf("descriptor %0d of cell %0d: got %s, expected %s", item.emitted, item.serial,
                       describe(word), describe(expected)));
      item.emitted++;
      if (item.emitted == item.words.size()) begin
        flags |= 2;
        void'(pending.pop_front());
      end
      return flags;
    endfunction

    // Check that a grant made with no initial write waiting turns to the other parity
    // Equal counts of waiting initial writes give no preference, and the allocator then takes
    // the parity that it did not take last, as long as both have a free handle.
    function void check_turn(int handle, int unsigned cell_serial);
      int free_even;
      int free_odd;
      free_even = 0;
      free_odd = 0;
      for (int h = 0; h < HANDLE_COUNT; h++)
        if (!allocated[h]) begin
          if (h % 2 == 0) free_even++;
          else free_odd++;
        end
      if (check_turns && grant_known && free_even > 0 && free_odd > 0 && handle % 2 == int'(last_grant_odd))
        fail($sformatf("handle %0d granted with no initial write waiting has the parity of the grant before it",
                       handle));
      last_grant_odd = handle % 2;
      grant_known = longint'(cell_serial) > last_drop_serial;
    endfunction

    // One release accepted; returns bit 0 when it freed its handle and bit 1 when that let a
    // waiting cell in
    function int release_word(longint cycle, bit [31:0] word);
      int handle;
      int copy;
      mcw_cell item;
      now = cycle;
      handle = word[8:0];
      copy = word[10:9];
      item = owner[handle];
      if (!allocated[handle] || !item.copy_valid[copy] || item.count[copy] == 0) begin
        count(STAT_RELEASE_ERRORS);
        release_error = 1;
        return 0;
      end
      count(STAT_RELEASES);
      item.count[copy]--;
      for (int c = 0; c < 4; c++)
        if (item.count[c] != 0) return 0;
      allocated[handle] = 0;
      allocated_count--;
      owner[handle] = null;
      free_cycle[handle] = cycle;
      bank_known[handle] = 0;
      count(STAT_HANDLES_FREED);
      if (waiting == null) return 1;

      // Admit the waiting cell a cycle later, because the grant follows the free
      admit(waiting, cycle + 1);
      waiting = null;
      return 3;
    endfunction

    function void credit_return(longint cycle);
      now = cycle;
      if (credit_loaded && credit < 255) credit++;
    endfunction

    // A read request transferred in this cycle
    function void read_request(longint cycle, bit [8:0] handle, bit beat);
      read_entry_t entry;
      now = cycle;
      count(STAT_READS);
      entry.due = cycle + 5;
      entry.handle = handle;
      entry.beat = beat;
      entry.check = bank_known[handle] && cycle > bank_cycle[handle];
      entry.data = bank[handle][beat];
      reads.push_back(entry);
    endfunction

    // Read data port in every cycle
    function void read_response(longint cycle, bit valid, bit [255:0] data);
      now = cycle;
      while (reads.size() > 0 && reads[0].due < cycle) begin
        fail($sformatf("read of handle %0d beat %0d not answered in cycle %0d", reads[0].handle,
                       reads[0].beat, reads[0].due));
        void'(reads.pop_front());
      end
      if (reads.size() > 0 && reads[0].due == cycle) begin
        if (valid !== 1'b1)
          fail($sformatf("rd_data_valid low for the read of handle %0d beat %0d", reads[0].handle, reads[0].beat));
        else if (reads[0].check && data !== reads[0].data)
          fail($sformatf("read of handle %0d beat %0d returned %h, expected %h", reads[0].handle,
                         reads[0].beat, data, reads[0].data));
        void'(reads.pop_front());
      end else if (valid !== 1'b0) begin
        fail("rd_data_valid high with no read due");
      end
    endfunction

    // Cells accepted whose handle is not yet known
    function int unknown_cells();
      int total;
      total = 0;
      foreach (pending[i])
        if (pending[i].handle < 0) total++;
      return total;
    endfunction

    function bit quiet();
      return pending.size() == 0 && waiting == null && reads.size() == 0;
    endfunction

    function int free_handles();
      return HANDLE_COUNT - allocated_count - unknown_cells();
    endfunction
  endclass

endpackage

diff -ruN a/rtl/mcw_ring.v b/rtl/mcw_ring.v
--- a/rtl/mcw_ring.v
+++ b/rtl/mcw_ring.v
@@ -54,7 +54,7 @@
   localparam STATUS_TABLE_BUSY = 2'd3;
 
   localparam ID_PART  = 24'h4D4301;
-  localparam REVISION = 8'h01;
+  localparam REVISION = 8'h02;
 
   // Ring clock domain
 
@@ -77,6 +77,7 @@
 
   // Core-side response, read by the ring once the acknowledge is seen
   reg [1:0]  response_status;
+  reg        response_blank;
   reg [31:0] response_data;
   reg        acknowledge;
 
@@ -205,7 +206,7 @@
       held_data <= in_data;
     end else if (ring_rst_n && take_response) begin
       held_status <= response_status;
-      if (!held_write) begin
+      if (!held_write || response_blank) begin
         held_data <= response_data;
       end
     end
@@ -312,6 +313,7 @@
   wire is_odd_word = captured_address[0];
   wire write_control = captured_write && (captured_address == 16'h0001);
   wire write_credit_limit = captured_write && (captured_address == 16'h0002);
+  wire write_status = captured_write && (captured_address == 16'h0003);
 
   wire execute = (core_state == CORE_EXECUTE);
   wire table_busy = is_table && mbist_running;
@@ -515,6 +517,35 @@
     end
   endgenerate
 
+  // Hold the release error flag
+  // The flag is set on the edge at which RELEASE_ERRORS steps and cleared by a write of 1 to
+  // STATUS bit 5. A set and a clear in one cycle leave it set, so that no error is lost. It
+  // takes the ungated core clock.
+  reg release_error;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      release_error <= 1'b0;
+    end else if (pulse_release_error) begin
+      release_error <= 1'b1;
+    end else if (execute && write_status && captured_data[5]) begin
+      release_error <= 1'b0;
+    end
+  end
+
+  // Blank the data word of a STATUS write's response
+  // A write's response returns its own data, but a write to STATUS is answered with zero data.
+  // The flag holds from the request's execution until the next, so the ring finds it steady
+  // when it takes the response after its synchronized acknowledge. It takes the ungated core
+  // clock.
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      response_blank <= 1'b0;
+    end else if (execute) begin
+      response_blank <= write_status;
+    end
+  end
+
   // Register reads and the table port
 
   wire [7:0] revision;
@@ -530,7 +561,7 @@
   reg [31:0] register_value;
   reg        register_mapped;
 
-  wire [31:0] status_value = {16'd0, credit_count, 3'd0, credit_loaded, mbist_running, block_idle, count_ready,
+  wire [31:0] status_value = {16'd0, credit_count, 2'd0, release_error, credit_loaded, mbist_running, block_idle, count_ready,
                              enable};
 
   // Select the register read value
@@ -553,7 +584,7 @@
     end
   end
 
-  wire register_writable = write_control || write_credit_limit;
+  wire register_writable = write_control || write_credit_limit || write_status;
   wire register_refused = !register_mapped || (captured_write && !register_writable);
 
   // Form the response
diff -ruN a/rtl/mcw_tap.v b/rtl/mcw_tap.v
--- a/rtl/mcw_tap.v
+++ b/rtl/mcw_tap.v
@@ -33,7 +33,7 @@
   localparam MBIST_STATUS = 4'b1001;
 
   localparam IDCODE_PART = 28'h4D43001;
-  localparam VERSION     = 4'h2;
+  localparam VERSION     = 4'h3;
 
   wire tap_clk;
   wire done_sync;
diff --git a/tb/mcw_model.sv b/tb/mcw_model.sv
index 0be9331..0ffaae7 100644
--- a/tb/mcw_model.sv
+++ b/tb/mcw_model.sv
@@ -15,8 +15,8 @@ package mcw_model_pkg;
   localparam bit [15:0] ADDR_L1 = 16'h1000;
   localparam bit [15:0] ADDR_L2 = 16'h2000;
 
-  localparam bit [31:0] ID_VALUE = 32'h4D430101;
-  localparam bit [31:0] IDCODE_VALUE = 32'h24D43001;
+  localparam bit [31:0] ID_VALUE = 32'h4D430102;
+  localparam bit [31:0] IDCODE_VALUE = 32'h34D43001;
 
   // statistics, in address order
   localparam int STAT_CELLS_ACCEPTED = 0;
@@ -42,6 +42,11 @@ package mcw_model_pkg;
     endcase
   endfunction
 
+  // Data word of the response to a write that is carried out
+  function automatic bit [31:0] write_echo(bit [15:0] address, bit [31:0] data);
+    return address == ADDR_STATUS ? 32'd0 : data;
+  endfunction
+
   function automatic string describe(bit [63:0] word);
     return $sformatf("handle %0d copy %0d %s port %0d fabric 0x%04h group %0d rsvd 0x%0h",
                      word[8:0], word[10:9], word[11] ? "port" : "fabric", word[17:12],
@@ -97,6 +102,7 @@ package mcw_model_pkg;
     bit [7:0] credit_limit;
     bit credit_loaded;
     int credit;
+    bit release_error;
     bit [31:0] stats [STAT_COUNT];
 
     // handles
@@ -108,6 +114,12 @@ package mcw_model_pkg;
     bit [255:0] bank [HANDLE_COUNT][2];
     int allocated_count;
 
+    // parity of the last grant, checked only while the bench keeps initial writes from waiting
+    bit check_turns;
+    bit grant_known;
+    bit last_grant_odd;
+    longint last_drop_serial;
+
     // cells waiting for descriptors, and the beat check
     mcw_cell pending [$];
     mcw_cell waiting;
@@ -130,6 +142,7 @@ package mcw_model_pkg;
         l2_known[i] = 0;
       end
       serial = 0;
+      check_turns = 0;
       for (int h = 0; h < HANDLE_COUNT; h++) begin
         bank[h][0] = '0;
         bank[h][1] = '0;
@@ -150,6 +163,10 @@ package mcw_model_pkg;
       credit_limit = 8'd32;
       credit_loaded = 0;
       credit = 0;
+      release_error = 0;
+      grant_known = 0;
+      last_grant_odd = 0;
+      last_drop_serial = -1;
       for (int i = 0; i < STAT_COUNT; i++) stats[i] = '0;
       for (int h = 0; h < HANDLE_COUNT; h++) begin
         allocated[h] = 0;
@@ -194,6 +211,8 @@ package mcw_model_pkg;
         end
       end else if (address == ADDR_CREDIT_LIMIT) begin
         credit_limit = data[7:0];
+      end else if (address == ADDR_STATUS) begin
+        write_status(data, 0);
       end else if (address >= ADDR_L1 && address < ADDR_L1 + 16'h0400) begin
         row = address - ADDR_L1;
         if (row[0] == 0) begin
@@ -215,8 +234,13 @@ package mcw_model_pkg;
       end
     endfunction
 
+    // Write STATUS. A release error counted at the edge that carries out the write keeps the flag.
+    function void write_status(bit [31:0] data, bit error_same_edge);
+      if (data[5] && !error_same_edge) release_error = 0;
+    endfunction
+
     function bit writable(bit [15:0] address);
-      if (address == ADDR_CONTROL || address == ADDR_CREDIT_LIMIT) return 1;
+      if (address == ADDR_CONTROL || address == ADDR_CREDIT_LIMIT || address == ADDR_STATUS) return 1;
       if (address >= ADDR_L1 && address < ADDR_L1 + 16'h0400) return 1;
       if (address >= ADDR_L2 && address < ADDR_L2 + 16'h0200) return 1;
       return 0;
@@ -262,6 +286,7 @@ package mcw_model_pkg;
       word[2] = 1;
       word[3] = 0;
       word[4] = credit_loaded;
+      word[5] = release_error;
       word[15:8] = credit_loaded ? credit[7:0] : 8'd0;
       return word;
     endfunction
@@ -312,6 +337,9 @@ package mcw_model_pkg;
       expand(item);
       count(STAT_CELLS_ACCEPTED);
       if (item.words.size() == 0) begin
+        // a dropped cell takes a grant that no descriptor shows
+        last_drop_serial = item.serial;
+        grant_known = 0;
         count(STAT_CELLS_DROPPED);
         count(STAT_HANDLES_FREED);
       end else begin
@@ -388,6 +416,7 @@ package mcw_model_pkg;
         else if (item.accept_cycle <= free_cycle[handle])
           fail($sformatf("handle %0d granted in cycle %0d, freed by the release of cycle %0d",
                          handle, item.accept_cycle, free_cycle[handle]));
+        check_turn(handle, item.serial);
         if (allocated[handle]) begin
           // Keep tracking the new cell so that later checks stay meaningful
           allocated_count--;
@@ -414,6 +443,26 @@ package mcw_model_pkg;
       return flags;
     endfunction
 
+    // Check that a grant made with no initial write waiting turns to the other parity
+    // Equal counts of waiting initial writes give no preference, and the allocator then takes
+    // the parity that it did not take last, as long as both have a free handle.
+    function void check_turn(int handle, int unsigned cell_serial);
+      int free_even;
+      int free_odd;
+      free_even = 0;
+      free_odd = 0;
+      for (int h = 0; h < HANDLE_COUNT; h++)
+        if (!allocated[h]) begin
+          if (h % 2 == 0) free_even++;
+          else free_odd++;
+        end
+      if (check_turns && grant_known && free_even > 0 && free_odd > 0 && handle % 2 == int'(last_grant_odd))
+        fail($sformatf("handle %0d granted with no initial write waiting has the parity of the grant before it",
+                       handle));
+      last_grant_odd = handle % 2;
+      grant_known = longint'(cell_serial) > last_drop_serial;
+    endfunction
+
     // One release accepted; returns bit 0 when it freed its handle and bit 1 when that let a
     // waiting cell in
     function int release_word(longint cycle, bit [31:0] word);
@@ -426,6 +475,7 @@ package mcw_model_pkg;
       item = owner[handle];
       if (!allocated[handle] || !item.copy_valid[copy] || item.count[copy] == 0) begin
         count(STAT_RELEASE_ERRORS);
+        release_error = 1;
         return 0;
       end
       count(STAT_RELEASES);
diff --git a/tb/mcw_ring_master.sv b/tb/mcw_ring_master.sv
index f864873..bf85a69 100644
--- a/tb/mcw_ring_master.sv
+++ b/tb/mcw_ring_master.sv
@@ -1,7 +1,9 @@
 // Register ring master
 `timescale 1ns/1ps
 
-module mcw_ring_master (
+module mcw_ring_master
+  import mcw_model_pkg::write_echo;
+(
   input  logic        ring_clk,
   output logic        ring_rst_n,
   output logic        ring_in_valid,
@@ -181,8 +183,9 @@ module mcw_ring_master (
                        request_address));
       response_status = head.data[17:16];
       response_data = body.data;
-      if (request_write && response_status == 0 && body.data !== request_data)
-        fail($sformatf("write response carries 0x%08h, wrote 0x%08h", body.data, request_data));
+      if (request_write && response_status == 0 && body.data !== write_echo(request_address, request_data))
+        fail($sformatf("write of 0x%08h to 0x%04h answered with data 0x%08h, expected 0x%08h", request_data,
+                       request_address, body.data, write_echo(request_address, request_data)));
       response_ok = 1;
       request_quiet_until = cycle + 4;
     end else if (cycle >= request_start + request_timeout) begin
diff --git a/tb/mcw_tap_driver.sv b/tb/mcw_tap_driver.sv
index 2eb39a8..c27fa30 100644
--- a/tb/mcw_tap_driver.sv
+++ b/tb/mcw_tap_driver.sv
@@ -188,7 +188,7 @@ module mcw_tap_driver (
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
-  localparam bit [31:0] IDCODE_VALUE = 32'h24D43001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h34D43001;
   localparam int BIST_RESET_LOW = 5;
   // The request edge comes 213 tck cycles before the status capture, against 155 needed at 850 MHz.
   localparam int BIST_WAIT = 200;
diff --git a/tb/mcw_tb.sv b/tb/mcw_tb.sv
index f7c92f5..e984baf 100644
--- a/tb/mcw_tb.sv
+++ b/tb/mcw_tb.sv
@@ -31,11 +31,14 @@ module mcw_tb;
   localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam bit [3:0] IR_BYPASS = 4'b1111;
 
+  localparam real RING_PERIOD_NS = 10.0;
+
   // Clocks
   real period_ns;
   logic core_clk;
   logic ring_clk;
   logic tck;
+  realtime core_edge_time;
 
   initial begin
     period_ns = 1.176;
@@ -47,9 +50,14 @@ module mcw_tb;
   initial begin
     ring_clk = 0;
     #3;
-    forever #5 ring_clk = ~ring_clk;
+    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
   end
 
+  // Note the last rising edge of the core clock, for requests lined up with a ring access
+  initial core_edge_time = 0;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
   initial begin
     tck = 0;
     #7;
@@ -169,6 +177,7 @@ module mcw_tb;
   bit [31:0] seed;
   int errors;
   longint cycle;
+  realtime cycle_time;
   bit finished;
 
   // core reset, as the runs request it
@@ -201,6 +210,7 @@ module mcw_tb;
   bit rel_offering;
   bit [31:0] rel_word;
   longint releases_total;
+  longint last_release_cycle;
   longint last_free_cycle;
   int rel_remaining [512];
 
@@ -271,6 +281,7 @@ module mcw_tb;
     seed = seed_value == 0 ? 32'h1234567 : seed_value;
     errors = 0;
     cycle = 0;
+    cycle_time = 0;
     finished = 0;
     core_reset_level = 0;
     core_reset_seen = 0;
@@ -289,6 +300,7 @@ module mcw_tb;
     rel_offering = 0;
     rel_word = '0;
     releases_total = 0;
+    last_release_cycle = 0;
     last_free_cycle = 0;
     descriptors_total = 0;
     first_descriptors = 0;
@@ -587,6 +599,7 @@ module mcw_tb;
     int released;
 
     cycle = cycle + 1;
+    cycle_time = $realtime;
     model.now = cycle;
 
     // Drive the core reset pin
@@ -712,6 +725,7 @@ module mcw_tb;
         if (released[0]) last_free_cycle = cycle;
         if (released[1]) note_accept();
         releases_total++;
+        last_release_cycle = cycle;
         if (window_phase == 2) window_release_accepted++;
       end
       rel_offering = 0;
@@ -1343,12 +1357,20 @@ module mcw_tb;
 
     task run_release_errors();
       bit [7:0] groups [$];
+      bit [63:0] out;
       int handle;
       longint errors_expected;
       longint cells_before;
       longint firsts;
       groups = '{G_FAB1, G_FAB4, G_SPARSE, G_FAB2, G_DROP};
       bring_up();
+
+      // check the identity and reset values
+      reg_expect_value(ADDR_ID, ID_VALUE, "ID");
+      tap.shift_dr(64'd0, 32, out);
+      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads 0x%08h", out[31:0]));
+      check_registers("after reset");
+
       load_tables(groups);
       enable_admission();
       fill_handles();
@@ -1381,6 +1403,7 @@ module mcw_tb;
       errors_expected += 3;
       wait_releases_sent(100);
       expect_handles(512, "after invalid-copy releases");
+      expect_release_error("after invalid-copy releases");
       if (cells_total != cells_before) fail("a handle was freed by a release of an invalid copy");
       release_now(handle, 0, 0);
 
@@ -1488,6 +1511,111 @@ module mcw_tb;
       for (int i = 0; i < 60; i++) send_cell(i % 3 == 0 ? G_FAB4 : G_FAB2);
       stop_traffic(3000);
       check_registers("after the release errors");
+
+      release_error_flag();
+    endtask
+
+    // Compare STATUS.release_error alone, as other bits move with traffic
+    task expect_release_error(input string when);
+      logic [31:0] data;
+      reg_read(ADDR_STATUS, data);
+      if (data[5] !== model.release_error)
+        fail($sformatf("STATUS 0x%08h %s, expected release_error %0d", data, when, model.release_error));
+    endtask
+
+    // Send one release to a free handle and wait until it is counted
+    task invalid_release();
+      int handle;
+      do handle = range(0, 511); while (model.allocated[handle]);
+      release_now(handle, range(0, 3), 0);
+      wait_releases_sent(100);
+      cycles(10);
+    endtask
+
+    // Line a release error up with the core edge that carries out a STATUS write
+    // Only the ring timing shows that edge. The node registers the header at ring edge R, takes the
+    // frame at R + 1 and raises its request at R + 2. Two synchronizer flops take the request at the
+    // next two core edges, the third captures it and the fourth carries it out. A release sampled
+    // at core edge E is counted, and sets the flag, at E + 4. The release is therefore sampled at
+    // the last core edge before the request rises, moved by offset. At 1.176 ns and 10 ns the edges
+    // of the two clocks are at least 4 ps apart, so that edge is never in doubt.
+    task clear_meets_error(input int offset);
+      bit [31:0] header;
+      bit [1:0] status;
+      logic [31:0] echo;
+      bit ok;
+      int handle;
+      longint due;
+      header = ring.header(1, 1, 6'd0, 2'd0, ADDR_STATUS);
+      do handle = range(0, 511); while (model.allocated[handle]);
+      due = 0;
+      fork
+        ring.access(1, ADDR_STATUS, 32'h20, 64, status, echo, ok);
+        begin
+          realtime request_rise;
+          realtime sample_time;
+          release_t entry;
+          do @(posedge ring_clk); while (!(ring_in_valid === 1'b1 && ring_in_data === header));
+          request_rise = $realtime + 2 * RING_PERIOD_NS;
+          sample_time = core_edge_time + ($ceil((request_rise - core_edge_time) / period_ns) - 1 + offset) * period_ns;
+          due = cycle + longint'((sample_time - period_ns / 2 - cycle_time) / period_ns);
+          if (due <= cycle + 1 || directed.size() != 0 || rel_offering)
+            fail("no room to line a release up with the STATUS write");
+          entry.due = due;
+          entry.word = {21'd0, 2'd0, handle[8:0]};
+          directed.push_back(entry);
+        end
+      join
+      if (last_release_cycle != due)
+        fail($sformatf("release meant for cycle %0d accepted in cycle %0d", due, last_release_cycle));
+      if (!ok) fail("no response to the STATUS write");
+      else if (status != 0) fail($sformatf("STATUS write answered with status %0d", status));
+      model.write_status(32'h20, offset == 0);
+      cycles(10);
+    endtask
+
+    // STATUS.release_error: set, held, write-one-to-clear, an error at the clearing edge, core reset
+    task release_error_flag();
+      bit [31:0] values [$];
+      $display("release error flag checks at cycle %0d", cycle);
+      reg_write(ADDR_STATUS, 32'h20);
+      reg_expect(ADDR_STATUS, "STATUS after a clearing write");
+      reg_write(ADDR_STATUS, 32'h20);
+      reg_expect(ADDR_STATUS, "STATUS after a clearing write with the flag clear");
+
+      // set the flag and read it back
+      invalid_release();
+      repeat (4) reg_expect(ADDR_STATUS, "STATUS after an invalid release");
+      reg_expect(ADDR_STATS + STAT_RELEASE_ERRORS, "RELEASE_ERRORS after an invalid release");
+
+      // write other data, bit 5 clear first
+      values = '{32'h0, 32'hFFFF_FFDF, 32'h0000_FF1F, 32'h5A5A_5A5A};
+      foreach (values[i]) begin
+        reg_write(ADDR_STATUS, values[i]);
+        reg_expect(ADDR_STATUS, $sformatf("STATUS after writing 0x%08h", values[i]));
+      end
+      check_registers("after STATUS writes with bit 5 clear");
+      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+      reg_expect(ADDR_STATUS, "STATUS after writing 0xFFFFFFFF");
+      check_registers("after a STATUS write of all ones");
+      invalid_release();
+      reg_write(ADDR_STATUS, 32'hA5A5_A5A5);
+      repeat (2) reg_expect(ADDR_STATUS, "STATUS after writing 0xA5A5A5A5");
+
+      // Meet the clearing edge with an error
+      // An error one edge early is cleared and one at the edge is kept. The two outcomes differ,
+      // so a release lined up one edge off fails one of the checks.
+      clear_meets_error(-1);
+      reg_expect(ADDR_STATUS, "STATUS after an error one edge before the clearing write");
+      clear_meets_error(0);
+      reg_expect(ADDR_STATUS, "STATUS after an error at the edge of the clearing write");
+      reg_expect(ADDR_STATUS, "STATUS read again");
+      check_registers("after errors met by clearing writes");
+
+      // clear it by a core reset
+      core_reset(8);
+      wait_count_ready();
+      check_registers("after a core reset with the flag set");
     endtask
 
     // Sweep the release delay on the one free handle, then keep it with a held cell
@@ -1622,6 +1750,23 @@ module mcw_tb;
       release_held();
       stop_traffic(3000);
       check_registers("after the parity run");
+
+      // Send cells one at a time
+      // No initial write then waits at a grant, so neither parity is preferred and the handles
+      // must take turns between even and odd.
+      $display("spaced cells at cycle %0d", cycle);
+      model.check_turns = 1;
+      for (int i = 0; i < 16; i++) begin
+        longint firsts;
+        firsts = first_descriptors;
+        send_cell(i % 2 == 0 ? G_FAB1 : G_FAB2);
+        wait_first_descriptors(firsts + 1, 400);
+        cycles(20);
+      end
+      model.check_turns = 0;
+      release_held();
+      stop_traffic(3000);
+      check_registers("after the spaced cells");
     endtask
 
     task run_reset_core();
@@ -1916,7 +2061,6 @@ module mcw_tb;
         ring_expect_status(1, unmapped[i], 32'h12345678, 2'd1);
       end
       ring_expect_status(1, ADDR_ID, 32'h0, 2'd1);
-      ring_expect_status(1, ADDR_STATUS, 32'h0000FFFF, 2'd1);
       ring_expect_status(1, ADDR_HANDLES, 32'h3FF, 2'd1);
       for (int i = 0; i < STAT_COUNT; i++) ring_expect_status(1, ADDR_STATS + i[15:0], 32'h55, 2'd1);
       check_registers("after refused writes");
@@ -1925,6 +2069,8 @@ module mcw_tb;
       reg_write(ADDR_CREDIT_LIMIT, 32'hA5);
       reg_expect(ADDR_CREDIT_LIMIT, "CREDIT_LIMIT");
       reg_write(ADDR_CREDIT_LIMIT, 32'd32);
+      reg_write(ADDR_STATUS, 32'h0000FFFF);
+      check_registers("after a STATUS write");
 
       // a table row changes only when its odd word is written
       reg_write(ADDR_L1 + 16'd80, 32'h8012_3401);
@@ -2282,10 +2428,10 @@ module mcw_tb;
     name = "workload";
     void'($value$plusargs("test=%s", name));
     case (name)
-      "ring", "restart", "fanout64": limit_ns = 90000.0;
+      "ring", "restart", "fanout64", "release_errors": limit_ns = 90000.0;
       "mbist": limit_ns = 160000.0;
       "reset_tap": limit_ns = 50000.0;
-      "release_errors", "hazards", "reset_core": limit_ns = 40000.0;
+      "hazards", "reset_core": limit_ns = 40000.0;
       default: limit_ns = 30000.0;
     endcase
     void'($value$plusargs("watchdog_ns=%f", limit_ns));

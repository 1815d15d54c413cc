// Release count pipeline

module mcw_counts (
  input         clk,
  input         rst_n,
  input         test_enable,
  input         mbist_running,
  input         rel_valid,
  input  [31:0] rel_data,
  output        rel_ready,
  input         init_valid,
  input  [8:0]  init_handle,
  input  [3:0]  init_copy_valid,
  input  [27:0] init_count,
  output        init_ready,
  output        count_ready,
  output        stat_release,
  output        stat_release_error,
  output        free_valid,
  output [8:0]  free_handle,
  output        lookup_valid,
  output [8:0]  lookup_handle,
  input         lookup_allocated,
  output        prefer_even,
  output        prefer_odd,
  output        l1_ren,
  output [5:0]  l1_raddr,
  input  [63:0] l1_rdata,
  output        l1_wen,
  output [5:0]  l1_waddr,
  output [63:0] l1_wdata,
  output [63:0] l1_wmask,
  output        l2_even_ren,
  output [6:0]  l2_even_raddr,
  input  [63:0] l2_even_rdata,
  output        l2_even_wen,
  output [6:0]  l2_even_waddr,
  output [63:0] l2_even_wdata,
  output [63:0] l2_even_wmask,
  output        l2_odd_ren,
  output [6:0]  l2_odd_raddr,
  input  [63:0] l2_odd_rdata,
  output        l2_odd_wen,
  output [6:0]  l2_odd_waddr,
  output [63:0] l2_odd_wdata,
  output [63:0] l2_odd_wmask
);

  // Port registers
  reg         release_valid_q;
  reg         ready_seen;
  reg         rel_ready_q;
  reg         count_ready_q;
  reg  [10:0] release_data_q;

  // Test stage
  reg         s2_valid;
  reg  [8:0]  s2_handle;
  reg  [1:0]  s2_copy;
  reg         s2_hit3;
  reg         s2_hit4;
  reg  [3:0]  s2_pending_hit;

  // Write-back stage
  reg         s3_valid;
  reg  [8:0]  s3_handle;
  reg         s3_allocated;
  reg  [3:0]  s3_done;
  reg  [31:0] s3_counts;
  reg         s3_counts_current;
  reg         s3_l1_write;
  reg         s3_l2_write_even;
  reg         s3_l2_write_odd;
  reg         s3_free;
  reg  [7:0]  s3_l1_byte;
  reg  [7:0]  s3_l2_byte;
  reg         stat_release_q;
  reg         stat_error_q;

  // Last write, still ahead of the macro read
  reg         s4_valid;
  reg         s4_allocated;
  reg  [3:0]  s4_done;
  reg  [31:0] s4_counts;
  reg         s4_counts_current;

  // Pending initial writes
  reg  [3:0]   entry_valid;
  reg  [3:0]   entry_issued;
  reg  [35:0]  entry_handle;
  reg  [127:0] entry_counts;
  wire [15:0]  entry_older;

  // Level-1 clear and parity preference
  reg         clear_active;
  reg  [5:0]  clear_row;
  reg         prefer_even_q;
  reg         prefer_odd_q;

  wire        unit_enable;
  wire        port_clk;
  wire        release_clk;
  wire        unit_clk;

  wire        s1_valid = release_valid_q & ready_seen;
  wire [8:0]  s1_handle = release_data_q[8:0];
  wire [1:0]  s1_copy = release_data_q[10:9];

  wire [3:0]  issue_now;
  wire        push;
  wire [3:0]  push_slot;
  wire        clear_next;

  // Gate the port, release data and unit clocks
  // The port registers run behind a gate that is always open, so that their
  // clock arrives with that of the gated release data registers.
  assign unit_enable = ~rst_n | s1_valid | s2_valid | s3_valid | s4_valid | init_valid | (|entry_valid) | clear_active | mbist_running;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (rel_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Register the release pins
  always @(posedge port_clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
      ready_seen <= 1'b0;
      rel_ready_q <= 1'b0;
      count_ready_q <= 1'b0;
    end else begin
      release_valid_q <= rel_valid;
      ready_seen <= rel_ready_q;
      rel_ready_q <= ~clear_next;
      count_ready_q <= ~clear_next;
    end
  end

  always @(posedge release_clk) begin
    if (!rst_n) begin
      release_data_q <= 11'd0;
    end else begin
      release_data_q <= rel_data[10:0];
    end
  end

  assign rel_ready = rel_ready_q;
  assign count_ready = count_ready_q;

  // Present the read addresses
  assign l1_ren = s1_valid;
  assign l1_raddr = s1_handle[8:3];
  assign l2_even_ren = s1_valid & ~s1_handle[0];
  assign l2_even_raddr = s1_handle[8:2];
  assign l2_odd_ren = s1_valid & s1_handle[0];
  assign l2_odd_raddr = s1_handle[8:2];
  assign lookup_valid = s1_valid;
  assign lookup_handle = s1_handle;

  // Match the release against writes in flight
  reg [3:0] pending_match;
  integer   slot;

  always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      pending_match[slot] = (entry_valid[slot] & ~entry_issued[slot] & (entry_handle[9*slot+:9] == s1_handle)) | (push & push_slot[slot] & (init_handle == s1_handle));
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      s2_handle <= 9'd0;
      s2_copy <= 2'd0;
      s2_hit3 <= 1'b0;
      s2_hit4 <= 1'b0;
      s2_pending_hit <= 4'd0;
    end else if (s1_valid) begin
      s2_handle <= s1_handle;
      s2_copy <= s1_copy;
      s2_hit3 <= s2_valid & (s2_handle == s1_handle);
      s2_hit4 <= s3_valid & (s3_handle == s1_handle);
      s2_pending_hit <= pending_match;
    end
  end

  // Take the newest copy of the handle's counts
  // Write-backs in flight come first, then a waiting initial write, then the
  // macros. A write-back's counts are passed over if they were tested before
  // the initial counts of the same handle were pushed.
  wire [3:0]  done_memory = l1_rdata[8*s2_handle[2:0]+:4];
  wire [63:0] l2_word = s2_handle[0] ? l2_odd_rdata : l2_even_rdata;
  wire [31:0] counts_memory = l2_word[32*s2_handle[1]+:32];
  wire        use_s3_counts = s2_hit3 & s3_counts_current;
  wire        use_s4_counts = s2_hit4 & s4_counts_current;
  reg  [31:0] pending_counts;

  always @(*) begin
    pending_counts = 32'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      pending_counts = pending_counts | (entry_counts[32*slot+:32] & {32{s2_pending_hit[slot]}});
    end
  end

  wire [3:0]  done_current = s2_hit3 ? s3_done : (s2_hit4 ? s4_done : done_memory);
  wire        allocated_current = s2_hit3 ? s3_allocated : (s2_hit4 ? s4_allocated : lookup_allocated);
  wire [31:0] counts_current = use_s3_counts ? s3_counts : (use_s4_counts ? s4_counts : ((|s2_pending_hit) ? pending_counts : counts_memory));

  // Test and decrement
  wire [7:0] copy_field = counts_current[8*s2_copy+:8];
  wire [6:0] count = copy_field[6:0];
  wire [3:0] copy_select = 4'b0001 << s2_copy;
  wire [3:0] copy_valid = {counts_current[31], counts_current[23], counts_current[15], counts_current[7]};
  wire [3:0] open_others = copy_valid & ~done_current & ~copy_select;
  wire       release_ok = s2_valid & allocated_current & copy_field[7] & ~done_current[s2_copy] & (count != 7'd0);
  wire       copy_empties = (count == 7'd1);
  wire       decrement = release_ok & ~copy_empties;
  wire       complete = release_ok & copy_empties;
  wire       handle_freed = complete & ~(|open_others);

  // Update a waiting initial write in place
  // An entry whose write is being issued, or was issued last cycle, only
  // forwards its counts. Its macro write already holds the old counts, so the
  // release writes its result back through the normal write port instead.
  wire [3:0] pending_active = s2_pending_hit & entry_valid & ~entry_issued & ~issue_now;
  wire       update_in_place = decrement & (|pending_active);
  wire [3:0] entry_update = pending_active & {4{update_in_place}};
  wire [3:0] entry_kill = pending_active & {4{handle_freed}};

  reg [31:0] counts_next;
  reg [3:0]  done_next;
  integer    field;

  // Decrement the released copy
  // The field is picked by a compare, because a write at a computed offset
  // simulates as unknown in a flat netlist.
  always @(*) begin
    counts_next = counts_current;
    for (field = 0; field < 4; field = field + 1) begin
      if (decrement && (s2_copy == field[1:0])) begin
        counts_next[8*field+:7] = count - 7'd1;
      end
    end
  end

  always @(*) begin
    done_next = done_current;
    if (complete) begin
      done_next = done_current | copy_select;
    end
    if (handle_freed) begin
      done_next = 4'd0;
    end
  end

  // Register the outcome
  wire push_hits_s2 = push & (init_handle == s2_handle);
  wire push_hits_s3 = push & (init_handle == s3_handle);

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_l1_write <= 1'b0;
      s3_l2_write_even <= 1'b0;
      s3_l2_write_odd <= 1'b0;
      s3_free <= 1'b0;
      stat_release_q <= 1'b0;
      stat_error_q <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_l1_write <= complete;
      s3_l2_write_even <= decrement & ~update_in_place & ~s2_handle[0];
      s3_l2_write_odd <= decrement & ~update_in_place & s2_handle[0];
      s3_free <= handle_freed;
      stat_release_q <= release_ok;
      stat_error_q <= s2_valid & ~release_ok;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      s3_handle <= 9'd0;
      s3_allocated <= 1'b0;
      s3_done <= 4'd0;
      s3_counts <= 32'd0;
      s3_counts_current <= 1'b0;
      s3_l1_byte <= 8'd0;
      s3_l2_byte <= 8'd0;
    end else if (s2_valid) begin
      s3_handle <= s2_handle;
      s3_allocated <= allocated_current & ~handle_freed;
      s3_done <= done_next;
      s3_counts <= counts_next;
      s3_counts_current <= ~push_hits_s2;
      s3_l1_byte <= 8'd1 << s2_handle[2:0];
      s3_l2_byte <= 8'd1 << {s2_handle[1], s2_copy};
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      s4_allocated <= 1'b0;
      s4_done <= 4'd0;
      s4_counts <= 32'd0;
      s4_counts_current <= 1'b0;
    end else if (s3_valid) begin
      s4_allocated <= s3_allocated;
      s4_done <= s3_done;
      s4_counts <= s3_counts;
      s4_counts_current <= s3_counts_current & ~push_hits_s3;
    end
  end

  assign free_valid = s3_free;
  assign free_handle = s3_handle;
  assign stat_release = stat_release_q;
  assign stat_release_error = stat_error_q;

  // Drive the level-1 write port
  genvar byte_number;
  generate
    for (byte_number = 0; byte_number < 8; byte_number = byte_number + 1) begin : l1_byte
      assign l1_wdata[8*byte_number+:8] = {4'd0, s3_done & {4{~clear_active}}};
      assign l1_wmask[8*byte_number+:8] = {8{clear_active | s3_l1_byte[byte_number]}};
    end
  endgenerate

  assign l1_wen = (clear_active & ~mbist_running) | s3_l1_write;
  assign l1_waddr = clear_active ? clear_row : s3_handle[8:3];

  // Issue the oldest waiting initial write of each parity
  wire [3:0] waiting = entry_valid & ~entry_issued;
  wire [3:0] entry_parity = {entry_handle[27], entry_handle[18], entry_handle[9], entry_handle[0]};
  wire [3:0] candidate_even = waiting & ~entry_parity;
  wire [3:0] candidate_odd = waiting & entry_parity;
  reg  [3:0] oldest_even;
  reg  [3:0] oldest_odd;
  integer    other;

  always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      oldest_even[slot] = candidate_even[slot];
      oldest_odd[slot] = candidate_odd[slot];
      for (other = 0; other < 4; other = other + 1) begin
        if (entry_older[4*other+slot]) begin
          oldest_even[slot] = oldest_even[slot] & ~candidate_even[other];
          oldest_odd[slot] = oldest_odd[slot] & ~candidate_odd[other];
        end
      end
    end
  end

  assign issue_now = (oldest_even & {4{~s3_l2_write_even}}) | (oldest_odd & {4{~s3_l2_write_odd}});

  reg [8:0]  issue_handle_even;
  reg [8:0]  issue_handle_odd;
  reg [31:0] issue_counts_even;
  reg [31:0] issue_counts_odd;

  always @(*) begin
    issue_handle_even = 9'd0;
    issue_handle_odd = 9'd0;
    issue_counts_even = 32'd0;
    issue_counts_odd = 32'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      issue_handle_even = issue_handle_even | (entry_handle[9*slot+:9] & {9{oldest_even[slot]}});
      issue_handle_odd = issue_handle_odd | (entry_handle[9*slot+:9] & {9{oldest_odd[slot]}});
      issue_counts_even = issue_counts_even | (entry_counts[32*slot+:32] & {32{oldest_even[slot]}});
      issue_counts_odd = issue_counts_odd | (entry_counts[32*slot+:32] & {32{oldest_odd[slot]}});
    end
  end

  // Drive the level-2 write ports, release write-backs first
  generate
    for (byte_number = 0; byte_number < 8; byte_number = byte_number + 1) begin : l2_byte
      wire upper_half = (byte_number >= 4);
      assign l2_even_wmask[8*byte_number+:8] = {8{s3_l2_write_even ? s3_l2_byte[byte_number] : (issue_handle_even[1] == upper_half)}};
      assign l2_odd_wmask[8*byte_number+:8] = {8{s3_l2_write_odd ? s3_l2_byte[byte_number] : (issue_handle_odd[1] == upper_half)}};
    end
  endgenerate

  assign l2_even_wen = s3_l2_write_even | (|oldest_even);
  assign l2_even_waddr = s3_l2_write_even ? s3_handle[8:2] : issue_handle_even[8:2];
  assign l2_even_wdata = s3_l2_write_even ? {s3_counts, s3_counts} : {issue_counts_even, issue_counts_even};
  assign l2_odd_wen = s3_l2_write_odd | (|oldest_odd);
  assign l2_odd_waddr = s3_l2_write_odd ? s3_handle[8:2] : issue_handle_odd[8:2];
  assign l2_odd_wdata = s3_l2_write_odd ? {s3_counts, s3_counts} : {issue_counts_odd, issue_counts_odd};

  // Take a new entry in the lowest free slot
  wire [3:0] free_slot = ~entry_valid;

  assign push_slot = free_slot & (~free_slot + 4'd1);
  assign init_ready = count_ready_q & ~(&entry_valid);
  assign push = init_valid & init_ready;

  wire [31:0] init_counts = {init_copy_valid[3], init_count[27:21], init_copy_valid[2], init_count[20:14], init_copy_valid[1], init_count[13:7], init_copy_valid[0], init_count[6:0]};

  // Step each entry from waiting to issued to free
  // An issued entry is kept for one more cycle, because a release that read
  // the macro in the issue cycle missed the write.
  always @(posedge unit_clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (!rst_n) begin
        entry_valid[slot] <= 1'b0;
        entry_issued[slot] <= 1'b0;
      end else if (push & push_slot[slot]) begin
        entry_valid[slot] <= 1'b1;
        entry_issued[slot] <= 1'b0;
      end else if (entry_kill[slot] | entry_issued[slot]) begin
        entry_valid[slot] <= 1'b0;
        entry_issued[slot] <= 1'b0;
      end else if (issue_now[slot]) begin
        entry_issued[slot] <= 1'b1;
      end
    end
  end

  always @(posedge unit_clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (!rst_n) begin
        entry_handle[9*slot+:9] <= 9'd0;
      end else if (push & push_slot[slot]) begin
        entry_handle[9*slot+:9] <= init_handle;
      end
    end
  end

  always @(posedge unit_clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (!rst_n) begin
        entry_counts[32*slot+:32] <= 32'd0;
      end else if (push & push_slot[slot]) begin
        entry_counts[32*slot+:32] <= init_counts;
      end else if (entry_update[slot]) begin
        entry_counts[32*slot+:32] <= counts_next;
      end
    end
  end

  // Keep the age order, a new entry being the youngest
  genvar first;
  genvar second;
  generate
    for (first = 0; first < 4; first = first + 1) begin : order_row
      for (second = 0; second < 4; second = second + 1) begin : order_column
        if (first < second) begin : pair
          reg first_older;

          always @(posedge unit_clk) begin
            if (!rst_n) begin
              first_older <= 1'b0;
            end else if (push & push_slot[first]) begin
              first_older <= ~entry_valid[second];
            end else if (push & push_slot[second]) begin
              first_older <= entry_valid[first];
            end
          end

          assign entry_older[4*first+second] = first_older;
          assign entry_older[4*second+first] = ~first_older;
        end else if (first == second) begin : same
          assign entry_older[4*first+second] = 1'b0;
        end
      end
    end
  endgenerate

  // Clear level 1 after reset and after memory test
  assign clear_next = mbist_running | (clear_active & (clear_row != 6'd63));

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= 6'd0;
    end else begin
      clear_active <= clear_next;
      if (mbist_running) begin
        clear_row <= 6'd0;
      end else if (clear_active) begin
        clear_row <= clear_row + 6'd1;
      end
    end
  end

  // Prefer the parity with fewer waiting initial writes
  wire [2:0] waiting_even = {2'd0, candidate_even[0]} + {2'd0, candidate_even[1]} + {2'd0, candidate_even[2]} + {2'd0, candidate_even[3]};
  wire [2:0] waiting_odd = {2'd0, candidate_odd[0]} + {2'd0, candidate_odd[1]} + {2'd0, candidate_odd[2]} + {2'd0, candidate_odd[3]};

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      prefer_even_q <= 1'b0;
      prefer_odd_q <= 1'b0;
    end else begin
      prefer_even_q <= waiting_even < waiting_odd;
      prefer_odd_q <= waiting_odd < waiting_even;
    end
  end

  assign prefer_even = prefer_even_q;
  assign prefer_odd = prefer_odd_q;

endmodule

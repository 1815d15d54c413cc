// Multicast tree walker

module mcw_walker #(
  parameter CONTEXTS = 16
) (
  input                          clk,
  input                          rst_n,
  input                          test_enable,
  input                          mbist_running,
  input                          walk_valid,
  input  [$clog2(CONTEXTS)-1:0]  walk_index,
  input  [8:0]                   walk_handle,
  input  [7:0]                   walk_group,
  output                         walk_take,
  output                         copy_write,
  output [$clog2(CONTEXTS)-1:0]  copy_write_index,
  output [3:0]                   copy_write_valid,
  output [63:0]                  copy_write_dest,
  output                         bits_write,
  output [$clog2(CONTEXTS)-1:0]  bits_write_index,
  output [1:0]                   bits_write_copy,
  output [63:0]                  bits_write_data,
  output                         walked_set,
  output [$clog2(CONTEXTS)-1:0]  walked_index,
  output                         dropped_set,
  output [$clog2(CONTEXTS)-1:0]  dropped_index,
  output                         drop_free,
  output [8:0]                   drop_handle,
  output                         init_valid,
  output [8:0]                   init_handle,
  output [3:0]                   init_copy_valid,
  output [27:0]                  init_count,
  input                          init_ready,
  input                          table_req,
  input                          table_write,
  input                          table_level2,
  input                          table_high,
  input  [7:0]                   table_row,
  input  [63:0]                  table_wdata,
  output                         table_ack,
  output [63:0]                  table_rdata,
  output                         l1_lo_ce,
  output                         l1_lo_we,
  output [7:0]                   l1_lo_addr,
  output [63:0]                  l1_lo_wdata,
  input  [63:0]                  l1_lo_rdata,
  output                         l1_hi_ce,
  output                         l1_hi_we,
  output [7:0]                   l1_hi_addr,
  output [63:0]                  l1_hi_wdata,
  input  [63:0]                  l1_hi_rdata,
  output                         l2_ce,
  output                         l2_we,
  output [7:0]                   l2_addr,
  output [63:0]                  l2_wdata,
  input  [63:0]                  l2_rdata,
  output                         walker_idle,
  output                         stat_cell_dropped
);

  localparam INDEX_BITS = $clog2(CONTEXTS);

  wire unit_clk;
  wire table_data_clk;
  wire table_read_clk;
  wire bitmap_clk;
  wire store_clk;
  wire [1:0] node_clk;

  // Table access
  reg          table_issued;
  reg          table_waiting;
  reg          table_acked;
  reg          table_guard;
  reg          table_read;
  reg  [1:0]   table_source;
  reg  [63:0]  table_wdata_q;
  reg  [63:0]  table_rdata_q;

  // Level-1 read and node queue
  reg                   fetch_valid;
  reg  [INDEX_BITS-1:0] fetch_index;
  reg  [8:0]            fetch_handle;
  reg                   arrive_valid;
  reg  [INDEX_BITS-1:0] arrive_index;
  reg  [8:0]            arrive_handle;
  reg  [1:0]            node_count;
  reg                   node_write_pointer;
  reg                   node_read_pointer;
  wire [2*INDEX_BITS-1:0] node_index;
  wire [17:0]           node_handle;
  wire [7:0]            node_valid;
  wire [127:0]          node_dest;
  wire [63:0]           node_level2;
  reg  [3:0]            issued;
  reg  [1:0]            cell_entry;

  // Level-2 reads
  reg                   lookup_valid;
  reg  [1:0]            lookup_copy;
  reg  [1:0]            lookup_entry;
  reg  [INDEX_BITS-1:0] lookup_index;
  reg                   lookup_last;
  reg                   result_valid;
  reg  [1:0]            result_copy;
  reg  [1:0]            result_entry;
  reg  [INDEX_BITS-1:0] result_index;
  reg                   result_last;
  reg                   bitmap_valid;
  reg  [1:0]            bitmap_copy;
  reg  [1:0]            bitmap_entry;
  reg  [INDEX_BITS-1:0] bitmap_index;
  reg                   bitmap_last;
  reg  [63:0]           bitmap;
  reg                   store_valid;
  reg  [1:0]            store_copy;
  reg  [INDEX_BITS-1:0] store_index;
  reg  [63:0]           store_bits;

  // Initial counts queue
  reg  [2:0]            init_used;
  reg  [1:0]            init_write_pointer;
  reg  [1:0]            init_read_pointer;
  reg  [3:0]            init_complete;
  reg  [35:0]           init_entry_handle;
  reg  [15:0]           init_entry_copies;
  reg  [4*INDEX_BITS-1:0] init_entry_index;
  reg  [111:0]          init_entry_count;
  integer               slot;
  integer               field;

  // Macro control registers
  reg          l1_lo_ce_q;
  reg          l1_hi_ce_q;
  reg          l1_lo_we_q;
  reg          l1_hi_we_q;
  reg  [7:0]   l1_addr_q;
  reg          l2_ce_q;
  reg          l2_we_q;
  reg  [7:0]   l2_addr_q;

  reg  [1:0]   copy;
  reg          dropped_q;
  reg  [8:0]   dropped_handle;
  integer      position;

  // Serve the table port first
  // The ring holds table_req until the acknowledge, so a new access is
  // taken only after a guard cycle in which the request has fallen.
  wire table_busy = table_issued | table_waiting | table_acked | table_guard;
  wire table_start = table_req & ~table_busy & ~mbist_running;
  wire table_on_lo = table_start & ~table_level2 & ~table_high;
  wire table_on_hi = table_start & ~table_level2 & table_high;
  wire table_on_level2 = table_start & table_level2;

  // Read a cell's level-1 node
  // At most two cells sit between the level-1 read and the end of their
  // level-2 reads, which is what the node queue holds.
  wire [1:0] node_held = node_count + {1'b0, fetch_valid} + {1'b0, arrive_valid};
  wire head_valid = node_count != 2'd0;
  wire head_pointer = node_read_pointer;
  wire [3:0] head_copies = node_valid[4*head_pointer+:4];
  wire [3:0] remaining = head_copies & ~issued;
  wire head_drop = head_valid & (head_copies == 4'd0) & ~mbist_running;
  wire init_full = init_used == 3'd4;
  wire first_copy = issued == 4'd0;
  wire level2_issue = head_valid & (remaining != 4'd0) & ~mbist_running & ~table_on_level2 & (~first_copy | ~init_full);

  always @(*) begin
    copy = 2'd3;
    for (position = 2; position >= 0; position = position - 1) begin
      if (remaining[position]) begin
        copy = position[1:0];
      end
    end
  end

  wire [3:0] copy_bit = 4'b0001 << copy;
  wire last_copy = (remaining & ~copy_bit) == 4'd0;
  wire node_pop = head_drop | (level2_issue & last_copy);
  wire fetch = walk_valid & ~mbist_running & ~table_on_lo & ~table_on_hi & ((node_held < 2'd2) | ((node_held == 2'd2) & node_pop));
  wire [1:0] entry = first_copy ? init_write_pointer : cell_entry;

  // Pop initial counts once all copies are in
  wire init_head_valid = (init_used != 3'd0) & init_complete[init_read_pointer];
  wire init_pop = init_head_valid & init_ready;
  wire init_push = level2_issue & first_copy;

  // Count the set bits of the returned bitmap
  wire [1:0] sum2 [0:31];
  wire [2:0] sum4 [0:15];
  wire [3:0] sum8 [0:7];
  wire [4:0] sum16 [0:3];
  wire [5:0] sum32 [0:1];
  wire [6:0] ports = sum32[0] + sum32[1];
  wire [6:0] copy_count = (ports == 7'd0) ? 7'd1 : ports;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : count2
      assign sum2[index] = {1'b0, bitmap[2*index]} + {1'b0, bitmap[2*index+1]};
    end
    for (index = 0; index < 16; index = index + 1) begin : count4
      assign sum4[index] = {1'b0, sum2[2*index]} + {1'b0, sum2[2*index+1]};
    end
    for (index = 0; index < 8; index = index + 1) begin : count8
      assign sum8[index] = {1'b0, sum4[2*index]} + {1'b0, sum4[2*index+1]};
    end
    for (index = 0; index < 4; index = index + 1) begin : count16
      assign sum16[index] = {1'b0, sum8[2*index]} + {1'b0, sum8[2*index+1]};
    end
    for (index = 0; index < 2; index = index + 1) begin : count32
      assign sum32[index] = {1'b0, sum16[2*index]} + {1'b0, sum16[2*index+1]};
    end
  endgenerate

  // Clock gates
  wire unit_enable = ~rst_n | walk_valid | table_req | table_busy | fetch_valid | arrive_valid | head_valid | lookup_valid | result_valid | bitmap_valid | store_valid | (init_used != 3'd0) | l1_lo_ce_q | l1_hi_ce_q | l2_ce_q | dropped_q;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (~rst_n | (table_start & table_write)),
    .test_enable (test_enable),
    .gated_clk   (table_data_clk)
  );

  clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (~rst_n | (table_waiting & table_read)),
    .test_enable (test_enable),
    .gated_clk   (table_read_clk)
  );

  clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (~rst_n | result_valid),
    .test_enable (test_enable),
    .gated_clk   (bitmap_clk)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (~rst_n | bitmap_valid),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  clock_gate u_node0_gate (
    .clk         (clk),
    .enable      (~rst_n | (arrive_valid & ~node_write_pointer)),
    .test_enable (test_enable),
    .gated_clk   (node_clk[0])
  );

  clock_gate u_node1_gate (
    .clk         (clk),
    .enable      (~rst_n | (arrive_valid & node_write_pointer)),
    .test_enable (test_enable),
    .gated_clk   (node_clk[1])
  );

  // Step the table access
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      table_issued <= 1'b0;
      table_waiting <= 1'b0;
      table_acked <= 1'b0;
      table_guard <= 1'b0;
    end else begin
      table_issued <= table_start;
      table_waiting <= table_issued;
      table_acked <= table_waiting;
      table_guard <= table_acked;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      table_source <= 2'd0;
    end else if (table_start) begin
      table_read <= ~table_write;
      table_source <= {table_level2, table_high};
    end
  end

  always @(posedge table_data_clk) begin
    table_wdata_q <= table_wdata;
  end

  always @(posedge table_read_clk) begin
    if (table_source[1]) begin
      table_rdata_q <= l2_rdata;
    end else if (table_source[0]) begin
      table_rdata_q <= l1_hi_rdata;
    end else begin
      table_rdata_q <= l1_lo_rdata;
    end
  end

  // Drive the table macros from registers
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      l1_lo_ce_q <= 1'b0;
      l1_hi_ce_q <= 1'b0;
      l1_lo_we_q <= 1'b0;
      l1_hi_we_q <= 1'b0;
      l2_ce_q <= 1'b0;
      l2_we_q <= 1'b0;
    end else begin
      l1_lo_ce_q <= fetch | table_on_lo;
      l1_hi_ce_q <= fetch | table_on_hi;
      l1_lo_we_q <= table_on_lo & table_write;
      l1_hi_we_q <= table_on_hi & table_write;
      l2_ce_q <= level2_issue | table_on_level2;
      l2_we_q <= table_on_level2 & table_write;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      l1_addr_q <= 8'd0;
      l2_addr_q <= 8'd0;
    end else begin
      if (fetch) begin
        l1_addr_q <= walk_group;
      end else if (table_on_lo | table_on_hi) begin
        l1_addr_q <= table_row;
      end
      if (level2_issue) begin
        l2_addr_q <= node_level2[32*head_pointer+8*copy+:8];
      end else if (table_on_level2) begin
        l2_addr_q <= table_row;
      end
    end
  end

  // Follow each level-1 read to the node queue
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
      arrive_valid <= fetch_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      fetch_index <= {INDEX_BITS{1'b0}};
      fetch_handle <= 9'd0;
      arrive_index <= {INDEX_BITS{1'b0}};
      arrive_handle <= 9'd0;
    end else begin
      if (fetch) begin
        fetch_index <= walk_index;
        fetch_handle <= walk_handle;
      end
      if (fetch_valid) begin
        arrive_index <= fetch_index;
        arrive_handle <= fetch_handle;
      end
    end
  end

  // Keep the fields of each copy entry
  // The entries have no reset. The reset opens both gates with the arrive
  // registers cleared, and test mode holds the read data at zero.
  generate
    for (index = 0; index < 2; index = index + 1) begin : node_entry
      reg [INDEX_BITS-1:0] index_q;
      reg [8:0]            handle_q;
      reg [3:0]            valid_q;
      reg [63:0]           dest_q;
      reg [31:0]           level2_q;

      always @(posedge node_clk[index]) begin
        index_q <= arrive_index;
        handle_q <= arrive_handle;
        valid_q <= {l1_hi_rdata[63], l1_hi_rdata[31], l1_lo_rdata[63], l1_lo_rdata[31]};
        dest_q <= {l1_hi_rdata[55:40], l1_hi_rdata[23:8], l1_lo_rdata[55:40], l1_lo_rdata[23:8]};
        level2_q <= {l1_hi_rdata[39:32], l1_hi_rdata[7:0], l1_lo_rdata[39:32], l1_lo_rdata[7:0]};
      end

      assign node_index[INDEX_BITS*index+:INDEX_BITS] = index_q;
      assign node_handle[9*index+:9] = handle_q;
      assign node_valid[4*index+:4] = valid_q;
      assign node_dest[64*index+:64] = dest_q;
      assign node_level2[32*index+:32] = level2_q;
    end
  endgenerate

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      node_count <= 2'd0;
      node_write_pointer <= 1'b0;
      node_read_pointer <= 1'b0;
      issued <= 4'd0;
    end else begin
      node_count <= node_count + {1'b0, arrive_valid} - {1'b0, node_pop};
      if (arrive_valid) begin
        node_write_pointer <= ~node_write_pointer;
      end
      if (node_pop) begin
        node_read_pointer <= ~node_read_pointer;
        issued <= 4'd0;
      end else if (level2_issue) begin
        issued <= issued | copy_bit;
      end
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      cell_entry <= 2'd0;
    end else if (init_push) begin
      cell_entry <= init_write_pointer;
    end
  end

  // Follow each level-2 read to its bitmap
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
      bitmap_valid <= 1'b0;
    end else begin
      lookup_valid <= level2_issue;
      result_valid <= lookup_valid;
      bitmap_valid <= result_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      lookup_copy <= 2'd0;
      lookup_entry <= 2'd0;
      lookup_index <= {INDEX_BITS{1'b0}};
      lookup_last <= 1'b0;
      result_copy <= 2'd0;
      result_entry <= 2'd0;
      result_index <= {INDEX_BITS{1'b0}};
      result_last <= 1'b0;
      bitmap_copy <= 2'd0;
      bitmap_entry <= 2'd0;
      bitmap_index <= {INDEX_BITS{1'b0}};
      bitmap_last <= 1'b0;
    end else begin
      if (level2_issue) begin
        lookup_copy <= copy;
        lookup_entry <= entry;
        lookup_index <= node_index[INDEX_BITS*head_pointer+:INDEX_BITS];
        lookup_last <= last_copy;
      end
      if (lookup_valid) begin
        result_copy <= lookup_copy;
        result_entry <= lookup_entry;
        result_index <= lookup_index;
        result_last <= lookup_last;
      end
      if (result_valid) begin
        bitmap_copy <= result_copy;
        bitmap_entry <= result_entry;
        bitmap_index <= result_index;
        bitmap_last <= result_last;
      end
    end
  end

  always @(posedge bitmap_clk) begin
    bitmap <= l2_rdata;
  end

  // Write the bitmap to its context a cycle later
  // The bitmap register then drives only the bit count and this stage, and
  // the heavy fan-out to every context starts from a register of its own.
  // The write still lands by the edge at which the cell can first be marked
  // walked.
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= bitmap_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      store_copy <= 2'd0;
      store_index <= {INDEX_BITS{1'b0}};
    end else if (bitmap_valid) begin
      store_copy <= bitmap_copy;
      store_index <= bitmap_index;
    end
  end

  always @(posedge store_clk) begin
    store_bits <= bitmap;
  end

  // Collect the initial counts of each cell
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      init_used <= 3'd0;
      init_write_pointer <= 2'd0;
      init_read_pointer <= 2'd0;
      init_complete <= 4'd0;
    end else begin
      init_used <= init_used + {2'd0, init_push} - {2'd0, init_pop};
      if (init_push) begin
        init_write_pointer <= init_write_pointer + 2'd1;
      end
      if (init_pop) begin
        init_read_pointer <= init_read_pointer + 2'd1;
      end
      if (init_push) begin
        init_complete[init_write_pointer] <= 1'b0;
      end
      if (bitmap_valid && bitmap_last) begin
        init_complete[bitmap_entry] <= 1'b1;
      end
    end
  end

  // Fill the initial-count queue
  // Each field is written under a compare with a constant slot and copy,
  // because a write at a computed offset becomes a select below bit 0 in a
  // flat netlist, which the simulator reads as unknown.
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      init_entry_handle <= 36'd0;
      init_entry_copies <= 16'd0;
      init_entry_index <= {4*INDEX_BITS{1'b0}};
      init_entry_count <= 112'd0;
    end else begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (init_push && (init_write_pointer == slot[1:0])) begin
          init_entry_handle[9*slot+:9] <= node_handle[9*head_pointer+:9];
          init_entry_copies[4*slot+:4] <= head_copies;
          init_entry_index[INDEX_BITS*slot+:INDEX_BITS] <= node_index[INDEX_BITS*head_pointer+:INDEX_BITS];
        end
        for (field = 0; field < 4; field = field + 1) begin
          if (bitmap_valid && (bitmap_entry == slot[1:0]) && (bitmap_copy == field[1:0])) begin
            init_entry_count[28*slot+7*field+:7] <= copy_count;
          end
        end
      end
    end
  end

  // Free a dropped cell's handle from registers
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= head_drop;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      dropped_handle <= 9'd0;
    end else if (head_drop) begin
      dropped_handle <= node_handle[9*head_pointer+:9];
    end
  end

  // Outputs
  wire [3:0]  init_head_copies = init_entry_copies[4*init_read_pointer+:4];
  wire [27:0] init_head_count = init_entry_count[28*init_read_pointer+:28];

  assign walk_take = fetch;
  assign copy_write = init_push;
  assign copy_write_index = node_index[INDEX_BITS*head_pointer+:INDEX_BITS];
  assign copy_write_valid = head_copies;
  assign copy_write_dest = node_dest[64*head_pointer+:64];
  assign bits_write = store_valid;
  assign bits_write_index = store_index;
  assign bits_write_copy = store_copy;
  assign bits_write_data = store_bits;
  assign walked_set = init_pop;
  assign walked_index = init_entry_index[INDEX_BITS*init_read_pointer+:INDEX_BITS];
  assign dropped_set = head_drop;
  assign dropped_index = node_index[INDEX_BITS*head_pointer+:INDEX_BITS];
  assign drop_free = dropped_q;
  assign drop_handle = dropped_handle;
  assign init_valid = init_head_valid;
  assign init_handle = init_entry_handle[9*init_read_pointer+:9];
  assign init_copy_valid = init_head_copies;
  assign init_count = init_head_count & {{7{init_head_copies[3]}}, {7{init_head_copies[2]}}, {7{init_head_copies[1]}}, {7{init_head_copies[0]}}};
  assign table_ack = table_acked;
  assign table_rdata = table_rdata_q;
  assign l1_lo_ce = l1_lo_ce_q;
  assign l1_lo_we = l1_lo_we_q;
  assign l1_lo_addr = l1_addr_q;
  assign l1_lo_wdata = table_wdata_q;
  assign l1_hi_ce = l1_hi_ce_q;
  assign l1_hi_we = l1_hi_we_q;
  assign l1_hi_addr = l1_addr_q;
  assign l1_hi_wdata = table_wdata_q;
  assign l2_ce = l2_ce_q;
  assign l2_we = l2_we_q;
  assign l2_addr = l2_addr_q;
  assign l2_wdata = table_wdata_q;
  assign walker_idle = ~fetch_valid & ~arrive_valid & ~head_valid & ~lookup_valid & ~result_valid & ~bitmap_valid & ~store_valid & (init_used == 3'd0);
  assign stat_cell_dropped = dropped_q;

endmodule

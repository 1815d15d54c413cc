// Replication contexts

module mcw_context #(
  parameter CONTEXTS = 16
) (
  input                          clk,
  input                          rst_n,
  input                          test_enable,
  output                         context_free,
  output [$clog2(CONTEXTS)-1:0]  context_tail,
  input                          accept,
  input  [8:0]                   accept_handle,
  input  [7:0]                   accept_group,
  output                         walk_valid,
  output [$clog2(CONTEXTS)-1:0]  walk_index,
  output [8:0]                   walk_handle,
  output [7:0]                   walk_group,
  input                          walk_take,
  input                          copy_write,
  input  [$clog2(CONTEXTS)-1:0]  copy_write_index,
  input  [3:0]                   copy_write_valid,
  input  [63:0]                  copy_write_dest,
  input                          bits_write,
  input  [$clog2(CONTEXTS)-1:0]  bits_write_index,
  input  [1:0]                   bits_write_copy,
  input  [63:0]                  bits_write_data,
  input                          walked_set,
  input  [$clog2(CONTEXTS)-1:0]  walked_index,
  input                          dropped_set,
  input  [$clog2(CONTEXTS)-1:0]  dropped_index,
  output                         head_valid,
  output [$clog2(CONTEXTS)-1:0]  head_index,
  output                         head_dropped,
  output [8:0]                   head_handle,
  output [7:0]                   head_group,
  output [3:0]                   head_copy_valid,
  output [63:0]                  head_dest,
  output [255:0]                 head_bits,
  input                          head_pop,
  output                         contexts_empty
);

  localparam INDEX_BITS = $clog2(CONTEXTS);
  localparam COUNT_BITS = $clog2(CONTEXTS + 1);
  localparam integer LAST_NUMBER = CONTEXTS - 1;
  localparam [INDEX_BITS-1:0] LAST = LAST_NUMBER[INDEX_BITS-1:0];
  localparam integer FULL_NUMBER = CONTEXTS;
  localparam [COUNT_BITS-1:0] FULL = FULL_NUMBER[COUNT_BITS-1:0];

  wire unit_clk;

  reg  [INDEX_BITS-1:0] tail;
  reg  [INDEX_BITS-1:0] walk;
  reg  [INDEX_BITS-1:0] head;
  reg  [COUNT_BITS-1:0] allocated;
  reg  [COUNT_BITS-1:0] unwalked;
  reg  [CONTEXTS-1:0]   head_select;
  wire [CONTEXTS-1:0]   next_select = {head_select[CONTEXTS-2:0], head_select[CONTEXTS-1]};
  reg  [3:0]            head_copies;
  reg  [CONTEXTS-1:0]   walked;
  reg  [CONTEXTS-1:0]   dropped;

  wire [9*CONTEXTS-1:0]   entry_handle;
  wire [8*CONTEXTS-1:0]   entry_group;
  wire [4*CONTEXTS-1:0]   entry_copy_valid;
  wire [64*CONTEXTS-1:0]  entry_dest;
  wire [256*CONTEXTS-1:0] entry_bits;

  // Clock the store only while it changes
  wire unit_enable = ~rst_n | accept | walk_take | copy_write | bits_write | walked_set | dropped_set | head_pop;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Count allocated and unwalked contexts
  // Both neighbours of each count are formed ahead, so head_pop and
  // walk_take, which come late from the emitter and the walker, only select
  // one.
  wire [COUNT_BITS-1:0] allocated_up = allocated + 1'b1;
  wire [COUNT_BITS-1:0] allocated_down = allocated - 1'b1;
  wire [COUNT_BITS-1:0] unwalked_up = unwalked + 1'b1;
  wire [COUNT_BITS-1:0] unwalked_down = unwalked - 1'b1;

  // Advance the three pointers in acceptance order
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      tail <= {INDEX_BITS{1'b0}};
      walk <= {INDEX_BITS{1'b0}};
      head <= {INDEX_BITS{1'b0}};
      head_select <= {{(CONTEXTS-1){1'b0}}, 1'b1};
      allocated <= {COUNT_BITS{1'b0}};
      unwalked <= {COUNT_BITS{1'b0}};
    end else begin
      if (accept) begin
        tail <= (tail == LAST) ? {INDEX_BITS{1'b0}} : tail + 1'b1;
      end
      if (walk_take) begin
        walk <= (walk == LAST) ? {INDEX_BITS{1'b0}} : walk + 1'b1;
      end
      if (head_pop) begin
        head <= (head == LAST) ? {INDEX_BITS{1'b0}} : head + 1'b1;
        head_select <= next_select;
      end
      if (accept && !head_pop) begin
        allocated <= allocated_up;
      end else if (head_pop && !accept) begin
        allocated <= allocated_down;
      end
      if (accept && !walk_take) begin
        unwalked <= unwalked_up;
      end else if (walk_take && !accept) begin
        unwalked <= unwalked_down;
      end
    end
  end

  // Hold the head cell's valid copies in a register
  // The copies are written well before the cell is marked walked, and every
  // write or pop clocks this unit, so the register is current whenever the
  // emitter may use it.
  reg  [3:0]          copies_at_head;
  reg  [3:0]          copies_after_head;
  integer             position;

  always @(*) begin
    copies_at_head = 4'd0;
    copies_after_head = 4'd0;
    for (position = 0; position < CONTEXTS; position = position + 1) begin
      copies_at_head = copies_at_head | ({4{head_select[position]}} & entry_copy_valid[4*position+:4]);
      copies_after_head = copies_after_head | ({4{next_select[position]}} & entry_copy_valid[4*position+:4]);
    end
  end

  // Read the head context through its one-hot select
  // The select is a register of its own, so the wide read has no decoder in
  // front of it.
  reg [8:0]   head_handle_read;
  reg [7:0]   head_group_read;
  reg [63:0]  head_dest_read;
  reg [255:0] head_bits_read;

  always @(*) begin
    head_handle_read = 9'd0;
    head_group_read = 8'd0;
    head_dest_read = 64'd0;
    head_bits_read = 256'd0;
    for (position = 0; position < CONTEXTS; position = position + 1) begin
      head_handle_read = head_handle_read | ({9{head_select[position]}} & entry_handle[9*position+:9]);
      head_group_read = head_group_read | ({8{head_select[position]}} & entry_group[8*position+:8]);
      head_dest_read = head_dest_read | ({64{head_select[position]}} & entry_dest[64*position+:64]);
      head_bits_read = head_bits_read | ({256{head_select[position]}} & entry_bits[256*position+:256]);
    end
  end

  always @(posedge unit_clk) begin
    head_copies <= head_pop ? copies_after_head : copies_at_head;
  end

  // Mark walked and dropped cells
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      walked <= {CONTEXTS{1'b0}};
      dropped <= {CONTEXTS{1'b0}};
    end else begin
      if (accept) begin
        walked[tail] <= 1'b0;
        dropped[tail] <= 1'b0;
      end
      if (walked_set) begin
        walked[walked_index] <= 1'b1;
      end
      if (dropped_set) begin
        walked[dropped_index] <= 1'b1;
        dropped[dropped_index] <= 1'b1;
      end
    end
  end

  // Store each context behind gates of its own
  // The entries have no reset. The reset opens every gate, and what they
  // load is known by the third reset edge.
  genvar index;
  genvar copy;
  generate
    for (index = 0; index < CONTEXTS; index = index + 1) begin : entry
      localparam [INDEX_BITS-1:0] NUMBER = index;
      wire accept_clk;
      wire copy_clk;
      wire [3:0] bits_clk;
      reg  [8:0]   handle_q;
      reg  [7:0]   group_q;
      reg  [3:0]   copy_valid_q;
      reg  [63:0]  dest_q;
      wire [255:0] bits_q;

      clock_gate u_accept_gate (
        .clk         (unit_clk),
        .enable      (~rst_n | (accept & (tail == NUMBER))),
        .test_enable (test_enable),
        .gated_clk   (accept_clk)
      );

      clock_gate u_copy_gate (
        .clk         (unit_clk),
        .enable      (~rst_n | (copy_write & (copy_write_index == NUMBER))),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
      );

      always @(posedge accept_clk) begin
        handle_q <= accept_handle;
        group_q <= accept_group;
      end

      always @(posedge copy_clk) begin
        copy_valid_q <= copy_write_valid;
        dest_q <= copy_write_dest;
      end

      for (copy = 0; copy < 4; copy = copy + 1) begin : bitmap
        localparam [1:0] COPY_NUMBER = copy;
        clock_gate u_bits_gate (
          .clk         (unit_clk),
          .enable      (~rst_n | (bits_write & (bits_write_index == NUMBER) & (bits_write_copy == COPY_NUMBER))),
          .test_enable (test_enable),
          .gated_clk   (bits_clk[copy])
        );

        reg [63:0] copy_bits_q;

        always @(posedge bits_clk[copy]) begin
          copy_bits_q <= bits_write_data;
        end

        assign bits_q[64*copy+:64] = copy_bits_q;
      end

      assign entry_handle[9*index+:9] = handle_q;
      assign entry_group[8*index+:8] = group_q;
      assign entry_copy_valid[4*index+:4] = copy_valid_q;
      assign entry_dest[64*index+:64] = dest_q;
      assign entry_bits[256*index+:256] = bits_q;
    end
  endgenerate

  // Outputs
  assign context_free = allocated != FULL;
  assign context_tail = tail;
  assign walk_valid = unwalked != {COUNT_BITS{1'b0}};
  assign walk_index = walk;
  assign walk_handle = entry_handle[9*walk+:9];
  assign walk_group = entry_group[8*walk+:8];
  assign head_valid = (allocated != {COUNT_BITS{1'b0}}) & (|(walked & head_select));
  assign head_index = head;
  assign head_dropped = |(dropped & head_select);
  assign head_handle = head_handle_read;
  assign head_group = head_group_read;
  assign head_copy_valid = head_copies;
  assign head_dest = head_dest_read;
  assign head_bits = head_bits_read;
  assign contexts_empty = allocated == {COUNT_BITS{1'b0}};

endmodule

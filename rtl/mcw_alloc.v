// Handle allocator

module mcw_alloc (
  input        clk,
  input        rst_n,
  input        test_enable,
  output       handle_valid,
  output [8:0] handle,
  input        grant,
  input        drop_free,
  input  [8:0] drop_handle,
  input        free_valid,
  input  [8:0] free_handle,
  input        lookup_valid,
  input  [8:0] lookup_handle,
  output       lookup_allocated,
  input        prefer_even,
  input        prefer_odd,
  output [9:0] handles_allocated,
  output [1:0] stat_handles_freed
);

  reg  [511:0] free;
  wire [511:0] free_next;
  reg  [1:0]   prefetch_valid;
  reg  [15:0]  prefetch_index;
  reg  [1:0]   loaded_last;
  reg  [7:0]   group_any;
  reg  [47:0]  group_index;
  reg          bitmap_changed;
  reg          last_grant_odd;
  reg  [9:0]   allocated_count;
  reg  [7:0]   lookup_row;
  reg  [2:0]   lookup_column;
  reg          lookup_on_offer;
  reg          release_check;
  reg          drop_check;
  reg  [7:0]   release_row;
  reg  [7:0]   drop_row;
  reg  [2:0]   release_column;
  reg  [2:0]   drop_column;
  reg          same_handle;
  wire [1:0]   load;
  wire [15:0]  load_index;
  wire [1:0]   grant_parity;
  wire         bitmap_enable;
  wire         unit_enable;
  wire         unit_clk;
  wire         bitmap_clk;

  // Gate the unit and the bitmap
  assign unit_enable = ~rst_n | lookup_valid | grant | free_valid | drop_free | bitmap_changed | ~(&prefetch_valid) | release_check | drop_check;
  assign bitmap_enable = ~rst_n | free_valid | drop_free | (|load);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  clock_gate u_bitmap_gate (
    .clk         (unit_clk),
    .enable      (bitmap_enable),
    .test_enable (test_enable),
    .gated_clk   (bitmap_clk)
  );

  // Offer a handle, preferred parity first
  wire offer_odd_preferred = prefer_odd | (~prefer_even & ~last_grant_odd);
  wire offer_odd = prefetch_valid[1] & (~prefetch_valid[0] | offer_odd_preferred);
  wire grant_taken = grant & handle_valid;

  assign handle_valid = |prefetch_valid;
  assign handle = offer_odd ? {prefetch_index[15:8], 1'b1} : {prefetch_index[7:0], 1'b0};
  assign grant_parity = {grant_taken & offer_odd, grant_taken & ~offer_odd};

  // Look up whether a release's handle is allocated, in two steps
  wire lookup_prefetched = prefetch_valid[lookup_handle[0]] & (prefetch_index[8*lookup_handle[0]+:8] == lookup_handle[8:1]);

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      lookup_row <= 8'd0;
      lookup_column <= 3'd0;
      lookup_on_offer <= 1'b0;
    end else if (lookup_valid) begin
      lookup_row <= free[8*lookup_handle[8:3]+:8];
      lookup_column <= lookup_handle[2:0];
      lookup_on_offer <= lookup_prefetched;
    end
  end

  assign lookup_allocated = ~lookup_row[lookup_column] & ~lookup_on_offer;

  // Ignore frees of handles on offer
  wire release_prefetched = prefetch_valid[free_handle[0]] & (prefetch_index[8*free_handle[0]+:8] == free_handle[8:1]);
  wire drop_prefetched = prefetch_valid[drop_handle[0]] & (prefetch_index[8*drop_handle[0]+:8] == drop_handle[8:1]);
  wire release_free_ok = free_valid & ~release_prefetched;
  wire drop_free_ok = drop_free & ~drop_prefetched;

  // Search each parity in two stages
  genvar parity;
  generate
    for (parity = 0; parity < 2; parity = parity + 1) begin : parity_search
      wire [255:0] parity_free;
      wire [3:0]   stage_any;
      wire [23:0]  stage_index;
      wire [3:0]   candidate;
      wire [1:0]   chosen_group;
      reg  [1:0]   first_candidate;
      reg  [5:0]   chosen_offset;
      integer      group;

      genvar entry;
      for (entry = 0; entry < 256; entry = entry + 1) begin : gather
        assign parity_free[entry] = free[2*entry+parity];
      end

      // Find the first free handle of each group of 64
      genvar quarter;
      for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : stage_one
        mcw_find_first64 u_find (
          .bits  (parity_free[64*quarter+63:64*quarter]),
          .any   (stage_any[quarter]),
          .index (stage_index[6*quarter+5:6*quarter])
        );
      end

      always @(posedge unit_clk) begin
        if (!rst_n) begin
          group_any[4*parity+:4] <= 4'd0;
        end else begin
          group_any[4*parity+:4] <= stage_any;
        end
      end

      always @(posedge unit_clk) begin
        group_index[24*parity+:24] <= stage_index;
      end

      // Pick the first group with a free handle
      // A group result is a cycle old and can still name the handle loaded in
      // the last cycle, so that result is skipped.
      for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : stage_two
        wire [1:0] quarter_number = quarter;
        wire stale = loaded_last[parity] & (prefetch_index[8*parity+:8] == {quarter_number, group_index[24*parity+6*quarter+:6]});
        assign candidate[quarter] = group_any[4*parity+quarter] & ~stale;
      end

      always @(*) begin
        first_candidate = 2'd0;
        for (group = 3; group >= 0; group = group - 1) begin
          if (candidate[group]) begin
            first_candidate = group[1:0];
          end
        end
      end

      assign chosen_group = first_candidate;

      always @(*) begin
        chosen_offset = 6'd0;
        for (group = 0; group < 4; group = group + 1) begin
          if (chosen_group == group[1:0]) begin
            chosen_offset = group_index[24*parity+6*group+:6];
          end
        end
      end

      assign load[parity] = (|candidate) & (~prefetch_valid[parity] | grant_parity[parity]);
      assign load_index[8*parity+:8] = {chosen_group, chosen_offset};

      // Hold one handle of each parity
      always @(posedge unit_clk) begin
        if (!rst_n) begin
          prefetch_valid[parity] <= 1'b0;
          loaded_last[parity] <= 1'b0;
        end else begin
          prefetch_valid[parity] <= load[parity] | (prefetch_valid[parity] & ~grant_parity[parity]);
          loaded_last[parity] <= load[parity];
        end
      end

      always @(posedge unit_clk) begin
        if (!rst_n) begin
          prefetch_index[8*parity+:8] <= 8'd0;
        end else if (load[parity]) begin
          prefetch_index[8*parity+:8] <= load_index[8*parity+:8];
        end
      end
    end
  endgenerate

  // Set freed bits, clear loaded bits
  wire [255:0] clear_even = {255'd0, load[0]} << load_index[7:0];
  wire [255:0] clear_odd = {255'd0, load[1]} << load_index[15:8];

  genvar position;
  generate
    for (position = 0; position < 512; position = position + 1) begin : bitmap_bit
      wire set_bit = (release_free_ok & (free_handle == position)) | (drop_free_ok & (drop_handle == position));
      wire clear_bit = (position % 2 == 1) ? clear_odd[position/2] : clear_even[position/2];
      assign free_next[position] = (free[position] | set_bit) & ~clear_bit;
    end
  endgenerate

  always @(posedge bitmap_clk) begin
    if (!rst_n) begin
      free <= {512{1'b1}};
    end else begin
      free <= free_next;
    end
  end

  // Count frees a cycle later, each handle once
  // The free bits of the freed handles are looked up in two steps, a row of
  // eight registered first, to keep the 512-way multiplexers short.
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      release_check <= 1'b0;
      drop_check <= 1'b0;
    end else begin
      release_check <= release_free_ok;
      drop_check <= drop_free_ok;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      release_row <= 8'd0;
      release_column <= 3'd0;
    end else if (free_valid) begin
      release_row <= free[8*free_handle[8:3]+:8];
      release_column <= free_handle[2:0];
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      drop_row <= 8'd0;
      drop_column <= 3'd0;
      same_handle <= 1'b0;
    end else if (drop_free) begin
      drop_row <= free[8*drop_handle[8:3]+:8];
      drop_column <= drop_handle[2:0];
      same_handle <= drop_handle == free_handle;
    end
  end

  wire       release_counted = release_check & ~release_row[release_column];
  wire       drop_counted = drop_check & ~drop_row[drop_column] & ~(release_counted & same_handle);
  wire [1:0] freed_now = {release_counted & drop_counted, release_counted ^ drop_counted};
  wire [9:0] allocated_up = allocated_count + {9'd0, grant_taken};

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      bitmap_changed <= 1'b0;
      last_grant_odd <= 1'b0;
      allocated_count <= 10'd0;
    end else begin
      bitmap_changed <= bitmap_enable;
      allocated_count <= allocated_up - {8'd0, freed_now};
      if (grant_taken) begin
        last_grant_odd <= offer_odd;
      end
    end
  end

  assign handles_allocated = allocated_count;
  assign stat_handles_freed = freed_now;

endmodule

// Cell ingress and write buffer

module mcw_ingress #(
  parameter CONTEXTS = 16
) (
  input                            clk,
  input                            rst_n,
  input                            test_enable,
  input                            cell_valid,
  output                           cell_ready,
  input                            cell_sop,
  input                            cell_eop,
  input  [7:0]                     cell_group,
  input  [255:0]                   cell_data,
  input                            admission_enable,
  input                            count_ready,
  input                            mbist_running,
  input                            handle_valid,
  input  [8:0]                     handle,
  input  [9:0]                     handles_allocated,
  output                           grant,
  input                            context_free,
  input  [$clog2(CONTEXTS)-1:0]    context_tail,
  output [7:0]                     accept_group,
  input  [3:0]                     read_bank_now,
  input  [3:0]                     read_bank_next,
  output [3:0]                     bank_write,
  output [31:0]                    bank_write_row,
  output [1023:0]                  bank_write_data,
  output                           read_hold,
  output [3:0]                     pending_valid,
  output [4*$clog2(CONTEXTS)-1:0]  pending_context,
  output                           ingress_idle,
  output                           stat_cell_accepted,
  output                           stat_beat_error
);

  localparam INDEX_BITS = $clog2(CONTEXTS);

  wire port_clk;
  wire unit_clk;
  wire beat_clk;
  wire hold_clk;
  wire [3:0] slot_clk;

  reg          valid_q;
  reg          ready_q;
  reg          ready_seen;
  reg          room_q;
  reg          sop_q;
  reg          eop_q;
  reg  [7:0]   group_q;
  reg  [255:0] data_q;
  reg          hold_valid;
  reg          stall;
  reg  [7:0]   hold_group;
  reg  [255:0] hold_data;
  reg          accepted_q;
  reg          error_q;

  // Write buffer of four beats, any beat in any slot
  reg  [3:0]              slot_valid;
  reg  [11:0]             slot_age;
  reg  [7:0]              slot_bank;
  reg  [31:0]             slot_row;
  reg  [4*INDEX_BITS-1:0] slot_context;
  reg  [15:0]             slot_older;
  wire [1023:0]           slot_data;

  reg  [3:0]    slot_first;
  reg  [3:0]    slot_written;
  reg  [3:0]    slot_behind;
  reg  [3:0]    slot_sure;
  reg  [15:0]   bank_select;
  reg  [31:0]   write_row;
  reg  [1023:0] write_data;

  integer bank;
  integer slot;
  integer other;

  // Check the beat in the port registers
  wire beat_new = valid_q & ready_seen;
  wire beat_here = beat_new | stall;
  wire first_ok = sop_q & ~eop_q;
  wire second_ok = ~sop_q & eop_q;
  wire resources_ok = handle_valid & context_free & room_q;
  wire complete = beat_here & hold_valid & second_ok;
  wire accept = complete & resources_ok;
  wire stall_next = complete & ~resources_ok;
  wire beat_error = beat_here & ~(hold_valid ? second_ok : first_ok);
  wire hold_load = beat_here & first_ok;
  wire hold_next = beat_here ? (first_ok | stall_next) : hold_valid;

  // Pick the oldest beat for each bank
  // slot_older[4s+t] is set when slot s was loaded before slot t.
  always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      slot_first[slot] = slot_valid[slot];
      for (other = 0; other < 4; other = other + 1) begin
        if (other != slot) begin
          slot_first[slot] = slot_first[slot] & (~slot_valid[other] | (slot_bank[2*other+:2] != slot_bank[2*slot+:2]) | slot_older[4*slot+other]);
        end
      end
    end
    for (bank = 0; bank < 4; bank = bank + 1) begin
      write_row[8*bank+:8] = 8'd0;
      write_data[256*bank+:256] = 256'd0;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        bank_select[4*bank+slot] = slot_first[slot] & (slot_bank[2*slot+:2] == bank[1:0]);
        write_row[8*bank+:8] = write_row[8*bank+:8] | ({8{bank_select[4*bank+slot]}} & slot_row[8*slot+:8]);
        write_data[256*bank+:256] = write_data[256*bank+:256] | ({256{bank_select[4*bank+slot]}} & slot_data[256*slot+:256]);
      end
    end
  end

  wire [3:0] bank_pick = {|bank_select[15:12], |bank_select[11:8], |bank_select[7:4], |bank_select[3:0]};

  assign bank_write = bank_pick & ~read_bank_now;
  assign bank_write_row = write_row;
  assign bank_write_data = write_data;

  // Mark the slots written this cycle and those certain to go next cycle
  // The read in the port registers is the one that selects its bank next
  // cycle, so a beat that is oldest for its bank and is not behind that read
  // is written then for certain.
  always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      slot_written[slot] = slot_first[slot] & ~read_bank_now[slot_bank[2*slot+:2]];
    end
    for (slot = 0; slot < 4; slot = slot + 1) begin
      slot_behind[slot] = 1'b0;
      for (other = 0; other < 4; other = other + 1) begin
        if (other != slot) begin
          slot_behind[slot] = slot_behind[slot] | (slot_valid[other] & ~slot_written[other] & (slot_bank[2*other+:2] == slot_bank[2*slot+:2]) & slot_older[4*other+slot]);
        end
      end
      slot_sure[slot] = ~read_bank_next[slot_bank[2*slot+:2]] & ~slot_behind[slot];
    end
  end

  wire [3:0] slot_left = slot_valid & ~slot_written;
  wire [3:0] slot_free_next = ~slot_left | slot_sure;
  wire room_next = (slot_free_next[0] & (slot_free_next[1] | slot_free_next[2] | slot_free_next[3])) | (slot_free_next[1] & (slot_free_next[2] | slot_free_next[3])) | (slot_free_next[2] & slot_free_next[3]);

  // Load the two beats into the two lowest free slots
  wire [3:0] slot_free = ~slot_left;
  wire [3:0] first_free = slot_free & {~(|slot_free[2:0]), ~(|slot_free[1:0]), ~slot_free[0], 1'b1};
  wire [3:0] second_candidates = slot_free & ~first_free;
  wire [3:0] second_free = second_candidates & {~(|second_candidates[2:0]), ~(|second_candidates[1:0]), ~second_candidates[0], 1'b1};
  wire [3:0] push_first = {4{accept}} & first_free;
  wire [3:0] push_second = {4{accept}} & second_free;
  wire [3:0] push_slots = push_first | push_second;

  // Find beats that could reach four cycles of waiting
  // rd_ready is registered and a read takes two more cycles to reach the
  // bank, so the decision is made when a beat has waited one cycle. It is
  // made whenever the next cycle's write isn't certain, because the read
  // behind the one in the port registers can't be seen yet.
  wire [3:0] slot_risk;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : risk
      assign slot_risk[index] = slot_left[index] & (slot_age[3*index+:3] == 3'd1) & ~slot_sure[index];
    end
  endgenerate

  assign read_hold = |slot_risk;

  // Plan cell_ready one cycle ahead
  // A beat taken at the next edge can complete a cell only if a first beat
  // will be held. It then needs a handle on offer, and the buffer is judged
  // as it will stand after the next cycle's certain writes, with the result
  // kept in room_q for the acceptance. A second beat that still finds a
  // resource missing waits in the port registers, and cell_ready is already
  // low behind it. A first beat needs only a free handle somewhere, so that
  // a freed handle reaches a waiting cell while the allocator is still
  // fetching it.
  wire handle_free = handles_allocated != 10'd512;
  wire ready_next = admission_enable & count_ready & ~mbist_running & context_free & (hold_next ? (handle_valid & room_next) : handle_free);

  // Clock gates
  wire unit_enable = ~rst_n | beat_new | stall | (|slot_valid) | accepted_q | error_q;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Load the beat registers on a transfer
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (~rst_n | (cell_valid & ready_q)),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (~rst_n | hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // Register the cell pins
  // room_q runs on the free clock, because a first beat can be held while
  // the rest of the unit is stopped.
  always @(posedge port_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen <= 1'b0;
      room_q <= 1'b1;
    end else begin
      valid_q <= cell_valid;
      ready_q <= ready_next;
      ready_seen <= ready_q;
      room_q <= room_next;
    end
  end

  always @(posedge beat_clk) begin
    if (!rst_n) begin
      sop_q <= 1'b0;
      eop_q <= 1'b0;
      group_q <= 8'd0;
      data_q <= 256'd0;
    end else begin
      sop_q <= cell_sop;
      eop_q <= cell_eop;
      group_q <= cell_group;
      data_q <= cell_data;
    end
  end

  // Hold the first beat
  // These registers have no reset. The reset opens their gate, so they take
  // the cleared beat registers at the second reset edge.
  always @(posedge hold_clk) begin
    hold_group <= group_q;
    hold_data <= data_q;
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      stall <= 1'b0;
      accepted_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      stall <= stall_next;
      accepted_q <= accept;
      error_q <= beat_error;
    end
  end

  // Track the write buffer
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= slot_left | push_slots;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_n) begin
      slot_age <= 12'd0;
      slot_bank <= 8'd0;
      slot_row <= 32'd0;
      slot_context <= {4*INDEX_BITS{1'b0}};
    end else begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (push_slots[slot]) begin
          slot_age[3*slot+:3] <= 3'd0;
          slot_bank[2*slot+:2] <= {push_second[slot], handle[0]};
          slot_row[8*slot+:8] <= handle[8:1];
          slot_context[INDEX_BITS*slot+:INDEX_BITS] <= context_tail;
        end else if (slot_valid[slot]) begin
          slot_age[3*slot+:3] <= slot_age[3*slot+:3] + 3'd1;
        end
      end
    end
  end

  // Keep the loading order
  // A loaded slot is younger than every slot it did not load with, and a
  // cell's first beat counts as older than its second.
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      slot_older <= 16'd0;
    end else begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        for (other = 0; other < 4; other = other + 1) begin
          if (push_slots[slot] && push_slots[other]) begin
            slot_older[4*slot+other] <= push_first[slot];
          end else if (push_slots[slot]) begin
            slot_older[4*slot+other] <= 1'b0;
          end else if (push_slots[other]) begin
            slot_older[4*slot+other] <= 1'b1;
          end
        end
      end
    end
  end

  // Load the beats of an accepted cell
  // A slot that is written to its bank in this cycle can take a new beat at
  // the same edge. beat_q has no reset. Its gate is open in reset with
  // push_first low, so it takes the cleared data_q.
  generate
    for (index = 0; index < 4; index = index + 1) begin : slot_store
      reg [255:0] beat_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (~rst_n | push_slots[index]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk[index])
      );

      always @(posedge slot_clk[index]) begin
        beat_q <= push_first[index] ? hold_data : data_q;
      end

      assign slot_data[256*index+:256] = beat_q;
    end
  endgenerate

  // Outputs
  assign cell_ready = ready_q;
  assign grant = accept;
  assign accept_group = hold_group;
  assign pending_valid = slot_valid;
  assign pending_context = slot_context;
  assign ingress_idle = ~(|slot_valid) & ~stall;
  assign stat_cell_accepted = accepted_q;
  assign stat_beat_error = error_q;

endmodule

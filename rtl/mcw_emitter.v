// Descriptor emitter

module mcw_emitter #(
  parameter CONTEXTS = 16
) (
  input                            clk,
  input                            rst_n,
  input                            test_enable,
  input                            mbist_running,
  input                            admission_enable,
  input  [7:0]                     credit_limit,
  output                           desc_valid,
  output [63:0]                    desc_data,
  input                            desc_credit,
  input                            head_valid,
  input  [$clog2(CONTEXTS)-1:0]    head_index,
  input                            head_dropped,
  input  [8:0]                     head_handle,
  input  [7:0]                     head_group,
  input  [3:0]                     head_copy_valid,
  input  [63:0]                    head_dest,
  input  [255:0]                   head_bits,
  output                           head_pop,
  input  [3:0]                     pending_valid,
  input  [4*$clog2(CONTEXTS)-1:0]  pending_context,
  output                           credit_loaded,
  output [7:0]                     credit_count,
  output                           emitter_idle,
  output                           stat_descriptor
);

  localparam INDEX_BITS = $clog2(CONTEXTS);

  wire port_clk;
  wire unit_clk;
  wire segment_clk;
  wire current_clk;
  wire descriptor_clk;

  reg          credit_in_q;
  reg          desc_valid_q;
  reg  [63:0]  desc_data_q;
  reg          loaded;
  reg  [7:0]   credits;
  reg  [3:0]   done;

  // Next segment: one copy of the head cell
  reg          segment_valid;
  reg  [8:0]   segment_handle;
  reg  [7:0]   segment_group;
  reg  [1:0]   segment_copy;
  reg  [15:0]  segment_dest;
  reg  [63:0]  segment_bits;

  // Current segment, with its next port split off
  reg          current_valid;
  reg  [8:0]   current_handle;
  reg  [7:0]   current_group;
  reg  [1:0]   current_copy;
  reg  [15:0]  current_dest;
  reg          current_port_copy;
  reg  [5:0]   current_port;
  reg  [63:0]  current_rest;
  reg          current_last;

  reg  [1:0]   copy;
  reg  [3:0]   match;
  integer      position;

  // Find the lowest set bit of eight
  function [7:0] first_of_eight;
    input [7:0] value;
    begin
      first_of_eight[0] = value[0];
      first_of_eight[1] = value[1] & ~value[0];
      first_of_eight[2] = value[2] & ~(|value[1:0]);
      first_of_eight[3] = value[3] & ~(|value[2:0]);
      first_of_eight[4] = value[4] & ~(|value[3:0]);
      first_of_eight[5] = value[5] & ~(|value[4:0]);
      first_of_eight[6] = value[6] & ~(|value[5:0]);
      first_of_eight[7] = value[7] & ~(|value[6:0]);
    end
  endfunction

  // Encode a one-hot byte from its upper seven bits
  function [2:0] number_of_eight;
    input [7:1] one_hot;
    begin
      number_of_eight[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7];
      number_of_eight[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
      number_of_eight[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];
    end
  endfunction

  // Find the lowest set bit of 64 in two levels
  // Written as eight groups of eight, so that synthesis does not fold it
  // into a chain across the whole word.
  function [69:0] lowest_port;
    input [63:0] value;
    reg   [7:0]  group_any;
    reg   [7:0]  group_first;
    reg   [7:0]  group_low;
    reg   [63:0] one_hot;
    reg   [2:0]  low_number;
    integer      group;
    begin
      for (group = 0; group < 8; group = group + 1) begin
        group_any[group] = |value[8*group+:8];
      end
      group_first = first_of_eight(group_any);
      low_number = 3'd0;
      for (group = 0; group < 8; group = group + 1) begin
        group_low = first_of_eight(value[8*group+:8]);
        one_hot[8*group+:8] = group_low & {8{group_first[group]}};
        low_number = low_number | (number_of_eight(group_low[7:1]) & {3{group_first[group]}});
      end
      lowest_port = {number_of_eight(group_first[7:1]), low_number, one_hot};
    end
  endfunction

  // Wait until the head cell's beats have left the write buffer
  always @(*) begin
    for (position = 0; position < 4; position = position + 1) begin
      match[position] = pending_valid[position] & (pending_context[INDEX_BITS*position+:INDEX_BITS] == head_index);
    end
  end

  wire stored = match == 4'd0;

  // Take the next copy of the head cell
  wire [3:0] remaining = head_copy_valid & ~done;

  always @(*) begin
    copy = 2'd3;
    for (position = 2; position >= 0; position = position - 1) begin
      if (remaining[position]) begin
        copy = position[1:0];
      end
    end
  end

  wire [3:0] copy_bit = 4'b0001 << copy;
  wire last_segment = (remaining & ~copy_bit) == 4'd0;

  // Emit while a credit is held
  wire emit = current_valid & (credits != 8'd0) & ~mbist_running;
  wire current_done = emit & current_last;
  wire current_load = segment_valid & (~current_valid | current_done);
  wire segment_free = ~segment_valid | current_load;
  wire produce = head_valid & ~head_dropped & stored & segment_free & ~mbist_running;
  wire drop_pop = head_valid & head_dropped;
  wire credit_return = credit_in_q & ~((credits == 8'hff) & ~emit);

  // Split the next port off either source
  wire [69:0] segment_low = lowest_port(segment_bits);
  wire [63:0] segment_rest = segment_bits & ~segment_low[63:0];
  wire [69:0] rest_low = lowest_port(current_rest);
  wire [63:0] rest_rest = current_rest & ~rest_low[63:0];

  // Clock gates
  wire unit_enable = ~rst_n | head_valid | segment_valid | current_valid | credit_in_q | (admission_enable & ~loaded);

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

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (~rst_n | produce),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (~rst_n | current_load | emit),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (~rst_n | emit),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  // Register the descriptor port
  always @(posedge port_clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      desc_valid_q <= 1'b0;
    end else begin
      credit_in_q <= desc_credit;
      desc_valid_q <= emit;
    end
  end

  // desc_data_q has no reset. The reset opens its gate, so it takes the
  // cleared current registers at the second reset edge.
  always @(posedge descriptor_clk) begin
    desc_data_q <= {22'd0, current_group, current_dest, current_port, current_port_copy, current_copy, current_handle};
  end

  // Count credits
  // The limit is loaded at the first enable after a core reset only. A
  // reload at a later enable would hand out credits for descriptors that
  // the receiver still holds.
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      credits <= 8'd0;
    end else if (!loaded) begin
      if (admission_enable) begin
        loaded <= 1'b1;
        credits <= credit_limit;
      end
    end else begin
      credits <= credits - {7'd0, emit} + {7'd0, credit_return};
    end
  end

  // Step through the head cell's copies
  always @(posedge unit_clk) begin
    if (!rst_n) begin
      done <= 4'd0;
      segment_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (drop_pop || (produce && last_segment)) begin
        done <= 4'd0;
      end else if (produce) begin
        done <= done | copy_bit;
      end
      if (produce) begin
        segment_valid <= 1'b1;
      end else if (current_load) begin
        segment_valid <= 1'b0;
      end
      if (current_load) begin
        current_valid <= 1'b1;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  always @(posedge segment_clk) begin
    if (!rst_n) begin
      segment_handle <= 9'd0;
      segment_group <= 8'd0;
      segment_copy <= 2'd0;
      segment_dest <= 16'd0;
      segment_bits <= 64'd0;
    end else begin
      segment_handle <= head_handle;
      segment_group <= head_group;
      segment_copy <= copy;
      segment_dest <= head_dest[16*copy+:16];
      segment_bits <= head_bits[64*copy+:64];
    end
  end

  always @(posedge current_clk) begin
    if (!rst_n) begin
      current_handle <= 9'd0;
      current_group <= 8'd0;
      current_copy <= 2'd0;
      current_dest <= 16'd0;
      current_port_copy <= 1'b0;
      current_port <= 6'd0;
      current_rest <= 64'd0;
      current_last <= 1'b0;
    end else if (current_load) begin
      current_handle <= segment_handle;
      current_group <= segment_group;
      current_copy <= segment_copy;
      current_dest <= segment_dest;
      current_port_copy <= segment_bits != 64'd0;
      current_port <= segment_low[69:64];
      current_rest <= segment_rest;
      current_last <= segment_rest == 64'd0;
    end else begin
      current_port <= rest_low[69:64];
      current_rest <= rest_rest;
      current_last <= rest_rest == 64'd0;
    end
  end

  // Outputs
  assign desc_valid = desc_valid_q;
  assign desc_data = desc_data_q;
  assign head_pop = drop_pop | (produce & last_segment);
  assign credit_loaded = loaded;
  assign credit_count = credits;
  assign emitter_idle = ~segment_valid & ~current_valid;
  assign stat_descriptor = desc_valid_q;

endmodule

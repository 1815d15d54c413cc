// Find first set bit of sixty-four

module mcw_find_first64 (
  input  [63:0] bits,
  output        any,
  output [5:0]  index
);

  wire [7:0]  group_any;
  wire [23:0] group_index;
  wire [2:0]  first_group;
  reg  [2:0]  first_offset;
  integer     group;

  // Search each byte
  genvar byte_number;
  generate
    for (byte_number = 0; byte_number < 8; byte_number = byte_number + 1) begin : byte_search
      mcw_find_first8 u_byte (
        .bits  (bits[8*byte_number+7:8*byte_number]),
        .any   (group_any[byte_number]),
        .index (group_index[3*byte_number+2:3*byte_number])
      );
    end
  endgenerate

  // Pick the first byte with a set bit
  mcw_find_first8 u_group (
    .bits  (group_any),
    .any   (any),
    .index (first_group)
  );

  always @(*) begin
    first_offset = 3'd0;
    for (group = 0; group < 8; group = group + 1) begin
      if (first_group == group[2:0]) begin
        first_offset = group_index[3*group+:3];
      end
    end
  end

  assign index = {first_group, first_offset};

endmodule

// Find first set bit of eight

module mcw_find_first8 (
  input  [7:0] bits,
  output       any,
  output [2:0] index
);

  reg [2:0] lowest;
  integer   position;

  assign any = |bits;

  // Scan from the top so the lowest set bit wins
  always @(*) begin
    lowest = 3'd0;
    for (position = 7; position >= 0; position = position - 1) begin
      if (bits[position]) begin
        lowest = position[2:0];
      end
    end
  end

  assign index = lowest;

endmodule

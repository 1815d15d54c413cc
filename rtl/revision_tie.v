// Revision tie cells

module revision_tie #(
  parameter             WIDTH = 4,
  parameter [WIDTH-1:0] VALUE = {WIDTH{1'b0}}
) (
  output [WIDTH-1:0] value
);

  // Place a high and a low tie cell for each bit
  // Each bit takes its value from one cell of its own pair, so that a change of the metal
  // alone can move it to the other.
  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
      wire high;
      wire low;

      TIEHIx1_ASAP7_75t_R u_high (
        .H (high)
      );

      TIELOx1_ASAP7_75t_R u_low (
        .L (low)
      );

      assign value[index] = VALUE[index] ? high : low;
    end
  endgenerate

endmodule

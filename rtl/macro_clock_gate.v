// Macro clock gate

module macro_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // Drive the macro clock pin
  // The pin takes 25 fF, on which the ICGx1 of the register-group gates gives about 385 ps
  // of slew at SS, over the pin's 227 ps limit. ICGx8DC gives about 60 ps there.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

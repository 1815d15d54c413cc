// TAP sequence listing
`timescale 1ns/1ps

module mcw_tap_program_tb;

  logic tck;
  wire trst_n;
  wire tms;
  wire tdi;

  mcw_tap_driver tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(1'b0)
  );

  initial begin
    tck = 0;
    tap.bist_program();
    foreach (tap.bist_steps[i]) $display("tap-row: %s", tap.step_row(i));
    $display("tap-rows: %0d", tap.bist_steps.size());
    $finish(0);
  end

endmodule

// End of an activity window
`timescale 1ns/1ps

module mcw_activity_window;

  // End the run at the window's end, so that the activity file covers the window alone
  initial begin
    real end_ns;
    if (!$value$plusargs("window_end_ns=%f", end_ns)) $fatal(1, "window: no +window_end_ns");
    #(end_ns);
    $display("window: end at %0.1f ns", $realtime);
    $finish(0);
  end

endmodule

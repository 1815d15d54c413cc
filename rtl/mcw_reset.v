// Reset synchronizers

module mcw_reset (
  input  core_clk,
  input  ring_clk,
  input  tck,
  input  core_rst_n,
  input  ring_rst_n,
  input  trst_n,
  input  test_mode,
  output core_rst_sync_n,
  output ring_rst_sync_n,
  output tck_rst_sync_n
);

  // Select the reset source of each domain
  // In test mode the core reset pin resets all three domains, so one pin
  // brings every flop to a known state, the ring-clock flops included.
  wire ring_rst_source_n = test_mode ? core_rst_n : ring_rst_n;
  wire tck_rst_source_n = test_mode ? core_rst_n : trst_n;

  // Synchronize each reset to its own clock
  // The stages have no reset of their own: the reset level itself flows
  // through them, so assertion and release both take two edges.
  sync_2ff u_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_sync_n)
  );

  sync_2ff u_ring_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_source_n),
    .q     (ring_rst_sync_n)
  );

  sync_2ff u_tck_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (tck_rst_source_n),
    .q     (tck_rst_sync_n)
  );

endmodule

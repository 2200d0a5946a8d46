// ============================================================================
// rst_sync_assert.sv    Reset copy that asserts and releases on clock edges
// ============================================================================

module rst_sync_assert (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic retimed_n;

  // The synchronizer has no reset of its own, so the copy follows the input
  // two edges late in both directions and never changes between edges.
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (retimed_n)
  );

  // The pin drives the reset directly in test mode, so scan controls it.
  assign rst_out_n = test_mode ? rst_in_n : retimed_n;

endmodule

// Reset synchronizer

module isc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_n_synced;

  // Pass both assertion and release through plain flops, so both are synchronous
  isc_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  assign reset = !rst_n_synced;

endmodule

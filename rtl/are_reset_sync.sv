// Core reset synchronizer

module are_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_n_synced;

  // Both edges of rst_n are synchronized because no scan flop of the library has an asynchronous reset.
  are_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign reset = !rst_n_synced;

endmodule

// ----------------------------------------------------------------------
// reset_sync.sv  reset pin into a clock domain
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_synced;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign rst = ~rst_n_synced;

endmodule

// ----------------------------------------------------------------------
// sync_cell.sv  two-flop synchronizer
// ----------------------------------------------------------------------

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= d;
    q       <= capture;
  end

endmodule

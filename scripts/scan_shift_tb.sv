// ----------------------------------------------------------------------
// scan_shift_tb.sv  shift a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains::*;

  localparam real PERIOD = 10.0;
  localparam int  CYCLES = 2 * MAX_LENGTH + 16;

  logic              clk_core = 0;
  logic              clk_fill = 0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  `SAMPLER_LEVEL dut (
    .clk_core   (clk_core),
    .clk_fill   (clk_fill),
    .rst_core_n (1'b1),
    .rst_fill_n (1'b1),
    .req_valid  (1'b0),
    .req_data   ('0),
    .fill_valid (1'b0),
    .fill_addr  ('0),
    .fill_data  ('0),
    .fill_ready (),
    .res_valid  (),
    .res_data   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_fill = ~clk_fill;

  logic [CHAINS-1:0] pattern [CYCLES];
  int                checked [CHAINS];
  int                errors  [CHAINS];

  // The bit shifted in at edge k reaches scan_out after edge
  // k + LENGTH - 1, inverted where the chain has an odd count of
  // inverting stages.
  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (pattern[k]) pattern[k] = CHAINS'($urandom());
    foreach (errors[c]) begin
      checked[c] = 0;
      errors[c]  = 0;
    end

    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk_core);
      scan_in = pattern[k];
      @(posedge clk_core);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int first = k - LENGTH[c] + 1;
        if (first >= 0) begin
          automatic logic expected = pattern[first][c] ^ INVERTED[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 3)
              $display("chain %0d after edge %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
            errors[c]++;
          end
        end
      end
    end

    foreach (errors[c])
      $display("SHIFT chain %0d length %0d checked %0d errors %0d", c, LENGTH[c], checked[c], errors[c]);
    $finish;
  end
endmodule

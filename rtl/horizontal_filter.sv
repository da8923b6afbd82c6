// ----------------------------------------------------------------------
// horizontal_filter.sv  horizontal pass of one lane
// ----------------------------------------------------------------------

module horizontal_filter
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  input  logic                                  product_load,
  input  logic                                  sum_load,

  input  texel_t [3:0]                          column,
  input  logic [3:0][TAP_BITS-1:0]              taps,
  input  logic [TEXEL_BITS-1:0]                 chroma_offset,

  output logic [1:0][CENTERED_BITS-1:0]         centered
);

  logic [3:0][1:0][PRODUCT_BITS-1:0] product;

  logic product_clk;
  logic sum_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // ------------------------------------------------------------------
  // S7 products
  // ------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_column
    for (genvar comp = 0; comp < 2; comp++) begin : g_component
      logic signed [PRODUCT_BITS-1:0] term;

      assign term = $signed(taps[k]) * $signed({1'b0, column[k][comp]});

      always_ff @(posedge product_clk) begin
        product[k][comp] <= term;
      end
    end
  end

  // ------------------------------------------------------------------
  // S8 sums, rounding, clamp and chroma offset
  // ------------------------------------------------------------------

  logic [CENTERED_BITS-1:0] low_limit;
  logic [CENTERED_BITS-1:0] high_limit;

  assign low_limit  = -{1'b0, chroma_offset};
  assign high_limit = {1'b0, ~chroma_offset};

  // A second sum takes 64 times the chroma offset off before rounding. The clamp then picks a
  // centered value, and no subtraction follows it.
  for (genvar comp = 0; comp < 2; comp++) begin : g_sum
    logic signed [SUM_BITS-1:0]  total;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TEXEL_BITS+6:0]       shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total   = SUM_BITS'($signed(product[0][comp]))
                   + SUM_BITS'($signed(product[1][comp]))
                   + SUM_BITS'($signed(product[2][comp]))
                   + SUM_BITS'($signed(product[3][comp]))
                   + SUM_BITS'(32);
    assign shifted = (TEXEL_BITS+7)'(product[0][comp])
                   + (TEXEL_BITS+7)'(product[1][comp])
                   + (TEXEL_BITS+7)'(product[2][comp])
                   + (TEXEL_BITS+7)'(product[3][comp])
                   + (TEXEL_BITS+7)'(32)
                   - {chroma_offset, 6'd0};

    always_ff @(posedge sum_clk) begin
      if (total[SUM_BITS-1]) begin
        centered[comp] <= low_limit;
      end else if (|total[SUM_BITS-2:TEXEL_BITS+6]) begin
        centered[comp] <= high_limit;
      end else begin
        centered[comp] <= shifted[TEXEL_BITS+6:6];
      end
    end
  end

endmodule

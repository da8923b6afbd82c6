// ----------------------------------------------------------------------
// vertical_filter.sv  vertical pass of one row pair
// ----------------------------------------------------------------------

module vertical_filter
  import chroma_sampler_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         scan_en,

  input  logic                                         product_load,
  input  logic                                         sum_load,

  input  texel_t [ROW_BANKS-1:0][3:0]                  window,
  input  logic [3:0][1:0][ROW_BANKS-1:0][TAP_BITS-1:0] taps,

  output texel_t [3:0]                                 column
);

  logic [3:0][1:0][SUM_BITS-1:0]             sum;
  logic [3:0][1:0][SUM_BITS-1:SUM_CARRY_LOW] carry;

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
  // S5 products into carry-save form
  // ------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_column
    for (genvar comp = 0; comp < 2; comp++) begin : g_component
      tap_digits_t [ROW_BANKS-1:0]          digits;
      logic [ROW_BANKS-1:0][TEXEL_BITS-1:0] texels;
      logic [SUM_BITS-1:0]                  sum_next;
      logic [SUM_BITS-1:SUM_CARRY_LOW]      carry_next;

      for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_tap
        assign digits[rb] = encode_tap(taps[k][comp][rb]);
        assign texels[rb] = window[rb][k][comp];
      end

      tap_sum u_tap_sum (
        .digits (digits),
        .values (texels),
        .sum    (sum_next),
        .carry  (carry_next)
      );

      always_ff @(posedge product_clk) begin
        sum[k][comp]   <= sum_next;
        carry[k][comp] <= carry_next;
      end
    end
  end

  // ------------------------------------------------------------------
  // S6 carry-propagate add, rounding and clamp
  // ------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_sum
    for (genvar comp = 0; comp < 2; comp++) begin : g_component
      logic [SUM_BITS-1:0] total;

      assign total = sum[k][comp] + {carry[k][comp], SUM_CARRY_LOW'(0)};

      always_ff @(posedge sum_clk) begin
        column[k][comp] <= clamp_texel(total);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// vertical_filter.sv  vertical pass over the four window columns
// ----------------------------------------------------------------------

module vertical_filter
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  input  logic                                  transport_load,
  input  logic                                  product_load,
  input  logic                                  sum_load,

  input  texel_t [ROW_BANKS-1:0][3:0]           window,
  input  logic [ROW_BANKS-1:0][TAP_BITS-1:0]    taps,

  output texel_t [3:0]                          column
);

  texel_t [ROW_BANKS-1:0][3:0]                  window_east;
  logic [ROW_BANKS-1:0][3:0][1:0][PRODUCT_BITS-1:0] product;

  logic transport_clk;
  logic product_clk;
  logic sum_clk;

  clock_gate u_transport_gate (
    .clk       (clk),
    .enable    (transport_load),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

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
  // S4 transport
  // ------------------------------------------------------------------

  always_ff @(posedge transport_clk) begin
    window_east <= window;
  end

  // ------------------------------------------------------------------
  // S5 products
  // ------------------------------------------------------------------

  // Taps arrive already rotated into row bank order
  for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_row
    logic signed [TAP_BITS-1:0] tap;

    assign tap = taps[rb];

    for (genvar k = 0; k < 4; k++) begin : g_column
      for (genvar comp = 0; comp < 2; comp++) begin : g_component
        logic signed [PRODUCT_BITS-1:0] term;

        assign term = tap * $signed({1'b0, window_east[rb][k][comp]});

        always_ff @(posedge product_clk) begin
          product[rb][k][comp] <= term;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // S6 sums, rounding and clamp
  // ------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_sum
    for (genvar comp = 0; comp < 2; comp++) begin : g_component
      logic signed [SUM_BITS-1:0] total;

      assign total = SUM_BITS'($signed(product[0][k][comp]))
                   + SUM_BITS'($signed(product[1][k][comp]))
                   + SUM_BITS'($signed(product[2][k][comp]))
                   + SUM_BITS'($signed(product[3][k][comp]))
                   + SUM_BITS'(32);

      always_ff @(posedge sum_clk) begin
        column[k][comp] <= clamp_texel(total);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// color_matrix.sv  YCbCr to RGB of one lane
// ----------------------------------------------------------------------

module color_matrix
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  luma_load,
  input  logic                                  product_load,
  input  logic                                  sum_load,
  input  logic                                  result_valid,
  input  logic                                  lane_enable,

  input  logic [TEXEL_BITS-1:0]                 luma,
  input  logic [1:0][CENTERED_BITS-1:0]         chroma,

  input  logic [2:0][2:0][MATRIX_BITS-1:0]      matrix,
  input  logic [2:0][OFFSET_BITS-1:0]           channel_offset,
  input  logic [TEXEL_BITS-1:0]                 luma_offset,
  input  logic [TEXEL_BITS-1:0]                 clamp_low,
  input  logic [TEXEL_BITS-1:0]                 clamp_high,

  output logic [31:0]                           result
);

  logic [2:0][2:0][MATRIX_PRODUCT-1:0] product;
  logic [2:0][TEXEL_BITS-1:0]          channel;

  logic                     luma_clk;
  logic                     product_clk;
  logic                     sum_clk;
  logic [CENTERED_BITS-1:0] luma_centered;

  clock_gate u_luma_gate (
    .clk       (clk),
    .enable    (luma_load),
    .scan_en   (scan_en),
    .gated_clk (luma_clk)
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
  // S8 luma offset
  // ------------------------------------------------------------------

  always_ff @(posedge luma_clk) begin
    luma_centered <= {1'b0, luma} - {1'b0, luma_offset};
  end

  // ------------------------------------------------------------------
  // S9 products
  // ------------------------------------------------------------------

  logic [2:0][CENTERED_BITS-1:0] centered;

  assign centered = {chroma[1], chroma[0], luma_centered};

  for (genvar ch = 0; ch < 3; ch++) begin : g_product_row
    for (genvar i = 0; i < 3; i++) begin : g_term
      logic signed [MATRIX_PRODUCT-1:0] term;

      assign term = $signed(matrix[ch][i]) * $signed(centered[i]);

      always_ff @(posedge product_clk) begin
        product[ch][i] <= term;
      end
    end
  end

  // ------------------------------------------------------------------
  // S10 sums, output offset and clamp
  // ------------------------------------------------------------------

  logic signed [MATRIX_SUM-12:0] low_bound;
  logic signed [MATRIX_SUM-12:0] high_bound;

  assign low_bound  = {6'd0, clamp_low};
  assign high_bound = {6'd0, clamp_high};

  for (genvar ch = 0; ch < 3; ch++) begin : g_sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [MATRIX_SUM-1:0]  total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [MATRIX_SUM-12:0] value;

    // The output offset joins the sum above the rounding point, which equals adding it after the shift
    assign total = MATRIX_SUM'($signed(product[ch][0]))
                 + MATRIX_SUM'($signed(product[ch][1]))
                 + MATRIX_SUM'($signed(product[ch][2]))
                 + MATRIX_SUM'($signed({channel_offset[ch], 11'd0}))
                 + MATRIX_SUM'(1024);
    assign value = total[MATRIX_SUM-1:11];

    always_ff @(posedge sum_clk) begin
      if (value < low_bound) begin
        channel[ch] <= clamp_low;
      end else if (value > high_bound) begin
        channel[ch] <= clamp_high;
      end else begin
        channel[ch] <= value[TEXEL_BITS-1:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // S11 result register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else if (result_valid && lane_enable) begin
      result <= {1'b0, 1'b1, channel[2], channel[1], channel[0]};
    end else begin
      result <= '0;
    end
  end

endmodule

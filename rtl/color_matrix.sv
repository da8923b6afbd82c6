// ----------------------------------------------------------------------
// color_matrix.sv  YCbCr to RGB of one lane
// ----------------------------------------------------------------------

module color_matrix
  import chroma_sampler_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          luma_load,
  input  logic                          product_load,
  input  logic                          sum_load,
  input  logic                          result_valid,
  input  logic                          lane_enable,

  input  logic [TEXEL_BITS-1:0]         luma,
  input  logic [1:0][CENTERED_BITS-1:0] chroma,

  input  coefficient_t [2:0][2:0]       matrix,
  input  logic [2:0][BIAS_BITS-1:0]     channel_bias,
  input  logic [TEXEL_BITS-1:0]         luma_offset,
  input  logic [TEXEL_BITS-1:0]         clamp_low,
  input  logic [TEXEL_BITS-1:0]         clamp_high,
  input  logic                          clip_mask,

  output logic [31:0]                   result
);

  // One row per digit of each coefficient, with the lowest and highest digits in one word, and
  // the bias of the channel
  localparam int WORDS     = 3 * (MATRIX_DIGITS - 1) + 1;
  localparam int LAYERS    = layers_to_pair(WORDS);

  // Bits of the last carry word below this one are always zero and are not held
  localparam int CARRY_LOW = 2;

  logic [2:0][MATRIX_SUM-1:0]           sum;
  logic [2:0][MATRIX_SUM-1:CARRY_LOW]   carry;
  logic [2:0][TEXEL_BITS-1:0]           channel;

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
  // S9 products into carry-save form
  // ------------------------------------------------------------------

  logic [2:0][MATRIX_ROW_BITS-1:0] centered;

  assign centered[0] = MATRIX_ROW_BITS'($signed(luma_centered));
  assign centered[1] = MATRIX_ROW_BITS'($signed(chroma[0]));
  assign centered[2] = MATRIX_ROW_BITS'($signed(chroma[1]));

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    logic [2:0][MATRIX_DIGITS-1:0][MATRIX_SUM-1:0] rows;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LAYERS:0][WORDS-1:0][MATRIX_SUM-1:0]    layer;
    /* verilator lint_on UNUSEDSIGNAL */

    // Digit k of each coefficient selects 0, x or 2x, inverted when negative. The sign bit of the
    // row is inverted in place of a sign extension. The carry-in of negative digits and the
    // bias of the inverted sign bits are in the channel bias.
    for (genvar i = 0; i < 3; i++) begin : g_term
      for (genvar k = 0; k < MATRIX_DIGITS; k++) begin : g_digit
        digit_t                     digit;
        logic [MATRIX_ROW_BITS-1:0] selected;
        logic [MATRIX_ROW_BITS-1:0] row;

        assign digit      = matrix[ch][i][k];
        assign selected   = ({MATRIX_ROW_BITS{digit.one}} & centered[i])
                          | ({MATRIX_ROW_BITS{digit.two}} & {centered[i][MATRIX_ROW_BITS-2:0], 1'b0});
        assign row        = selected ^ {MATRIX_ROW_BITS{digit.negative}};
        assign rows[i][k] = MATRIX_SUM'({~row[MATRIX_ROW_BITS-1], row[MATRIX_ROW_BITS-2:0]}) << (2 * k);
      end

      // The lowest and highest rows do not overlap
      assign layer[0][i] = rows[i][0] | rows[i][MATRIX_DIGITS-1];

      for (genvar k = 1; k < MATRIX_DIGITS - 1; k++) begin : g_word
        assign layer[0][3*k+i] = rows[i][k];
      end
    end

    // The bias is held as its distance from 2^25, which the top bit restores
    assign layer[0][WORDS-1] = MATRIX_SUM'($signed(channel_bias[ch])) ^ (MATRIX_SUM'(1) << (MATRIX_SUM - 1));

    // Layers of 3:2 counters
    for (genvar n = 0; n < LAYERS; n++) begin : g_layer
      localparam int COUNTERS = words_after(WORDS, n) / 3;

      for (genvar g = 0; g < COUNTERS; g++) begin : g_counter
        logic [MATRIX_SUM-1:0] a;
        logic [MATRIX_SUM-1:0] b;
        logic [MATRIX_SUM-1:0] c;

        assign a                 = layer[n][3*g];
        assign b                 = layer[n][3*g+1];
        assign c                 = layer[n][3*g+2];
        assign layer[n+1][2*g]   = a ^ b ^ c;
        assign layer[n+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar w = 3 * COUNTERS; w < WORDS; w++) begin : g_pass
        assign layer[n+1][w-COUNTERS] = layer[n][w];
      end

      for (genvar w = WORDS - COUNTERS; w < WORDS; w++) begin : g_spare
        assign layer[n+1][w] = '0;
      end
    end

    always_comb begin
      assert final (layer[LAYERS][1][CARRY_LOW-1:0] == '0);
    end

    always_ff @(posedge product_clk) begin
      sum[ch]   <= layer[LAYERS][0];
      carry[ch] <= layer[LAYERS][1][MATRIX_SUM-1:CARRY_LOW];
    end
  end

  // ------------------------------------------------------------------
  // S10 carry-propagate add, output offset and clamp
  // ------------------------------------------------------------------

  logic signed [MATRIX_SUM-MATRIX_POINT-1:0] low_bound;
  logic signed [MATRIX_SUM-MATRIX_POINT-1:0] high_bound;
  logic [2:0]                                below;
  logic [2:0]                                above;
  logic [2:0]                                clip_flag;

  assign low_bound  = (MATRIX_SUM-MATRIX_POINT)'(clamp_low);
  assign high_bound = (MATRIX_SUM-MATRIX_POINT)'(clamp_high);

  for (genvar ch = 0; ch < 3; ch++) begin : g_sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [MATRIX_SUM-1:0]                     total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [MATRIX_SUM-MATRIX_POINT-1:0] value;

    assign total     = sum[ch] + {carry[ch], CARRY_LOW'(0)};
    assign value     = total[MATRIX_SUM-1:MATRIX_POINT];
    assign below[ch] = value < low_bound;
    assign above[ch] = value > high_bound;

    always_ff @(posedge sum_clk) begin
      if (below[ch]) begin
        channel[ch] <= clamp_low;
      end else if (above[ch]) begin
        channel[ch] <= clamp_high;
      end else begin
        channel[ch] <= value[TEXEL_BITS-1:0];
      end
    end

    // The clip of each channel is held beside its own channel register,
    // because the channels' clamps lie too far apart to be ORed in S10.
    always_ff @(posedge sum_clk) begin
      clip_flag[ch] <= below[ch] | above[ch];
    end
  end

  // ------------------------------------------------------------------
  // S11 result register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else if (result_valid && lane_enable) begin
      result <= {|clip_flag & ~clip_mask, 1'b1, channel[2], channel[1], channel[0]};
    end else begin
      result <= '0;
    end
  end

endmodule

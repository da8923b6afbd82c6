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

  // A row per digit of each tap, the count of negative top digits, the constant
  localparam int WORDS      = ROW_BANKS * TAP_DIGITS + 2;
  localparam int LAYERS     = layers_to_pair(WORDS);
  localparam int ROW_BITS   = TEXEL_BITS + 2;

  // Rounding, less the bias of the rows with an inverted sign bit
  localparam int ROW_BIASES = ROW_BANKS * (1 << (ROW_BITS - 1)) * ((4 ** TAP_DIGITS - 1) / 3);
  localparam logic [SUM_BITS-1:0] CONSTANT = SUM_BITS'(32 - ROW_BIASES);

  // Bits of the last carry word below this one are always zero and are not held
  localparam int CARRY_LOW  = 4;

  logic [3:0][1:0][SUM_BITS-1:0]         sum;
  logic [3:0][1:0][SUM_BITS-1:CARRY_LOW] carry;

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
      tap_digits_t [ROW_BANKS-1:0] digits;
      logic [2:0]                  top_negatives;

      for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_encode
        assign digits[rb] = encode_tap(taps[k][comp][rb]);
      end

      // Negative top digits have no free place for their carry-in below another row and are
      // counted instead
      always_comb begin
        top_negatives = '0;
        for (int rb = 0; rb < ROW_BANKS; rb++) begin
          top_negatives = top_negatives + 3'(digits[rb][TAP_DIGITS-1].negative);
        end
      end

      /* verilator lint_off UNUSEDSIGNAL */
      logic [LAYERS:0][WORDS-1:0][SUM_BITS-1:0] layer;
      /* verilator lint_on UNUSEDSIGNAL */

      // Digit d selects 0, T or 2T, inverted when negative. The sign bit of the row is inverted
      // in place of a sign extension, and the carry-in of a negative digit rides in the free bits
      // below the next row.
      for (genvar d = 0; d < TAP_DIGITS; d++) begin : g_digit
        for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_row
          digit_t              digit;
          logic [TEXEL_BITS:0] texel;
          logic [ROW_BITS-2:0] selected;
          logic [SUM_BITS-1:0] carry_in;

          assign digit    = digits[rb][d];
          assign texel    = {1'b0, window[rb][k][comp]};
          assign selected = ({(ROW_BITS-1){digit.one}} & texel)
                          | ({(ROW_BITS-1){digit.two}} & {texel[TEXEL_BITS-1:0], 1'b0});

          if (d == 0) begin : g_first
            assign carry_in = '0;
          end else begin : g_next
            assign carry_in = SUM_BITS'(digits[rb][d-1].negative) << (2 * d - 2);
          end

          assign layer[0][ROW_BANKS*d+rb] =
            (SUM_BITS'({~digit.negative, selected ^ {(ROW_BITS-1){digit.negative}}}) << (2 * d))
            | carry_in;
        end
      end

      assign layer[0][WORDS-2] = SUM_BITS'(top_negatives) << (2 * TAP_DIGITS - 2);
      assign layer[0][WORDS-1] = CONSTANT;

      // Layers of 3:2 counters
      for (genvar n = 0; n < LAYERS; n++) begin : g_layer
        localparam int COUNTERS = words_after(WORDS, n) / 3;

        for (genvar g = 0; g < COUNTERS; g++) begin : g_counter
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;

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
        sum[k][comp]   <= layer[LAYERS][0];
        carry[k][comp] <= layer[LAYERS][1][SUM_BITS-1:CARRY_LOW];
      end
    end
  end

  // ------------------------------------------------------------------
  // S6 carry-propagate add, rounding and clamp
  // ------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_sum
    for (genvar comp = 0; comp < 2; comp++) begin : g_component
      logic [SUM_BITS-1:0] total;

      assign total = sum[k][comp] + {carry[k][comp], CARRY_LOW'(0)};

      always_ff @(posedge sum_clk) begin
        column[k][comp] <= clamp_texel(total);
      end
    end
  end

endmodule

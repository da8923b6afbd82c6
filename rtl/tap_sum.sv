// ----------------------------------------------------------------------
// tap_sum.sv  four-tap products reduced to carry-save form
// ----------------------------------------------------------------------

module tap_sum
  import chroma_sampler_pkg::*;
(
  input  tap_digits_t [TAPS-1:0]          digits,
  input  logic [TAPS-1:0][TEXEL_BITS-1:0] values,

  output logic [SUM_BITS-1:0]             sum,
  output logic [SUM_BITS-1:SUM_CARRY_LOW] carry
);

  // A row per digit of each tap, the count of negative top digits, the constant
  localparam int WORDS      = TAPS * TAP_DIGITS + 2;
  localparam int LAYERS     = layers_to_pair(WORDS);
  localparam int ROW_BITS   = TEXEL_BITS + 2;

  // Rounding, less the bias of the rows with an inverted sign bit
  localparam int ROW_BIASES = TAPS * (1 << (ROW_BITS - 1)) * ((4 ** TAP_DIGITS - 1) / 3);
  localparam logic [SUM_BITS-1:0] CONSTANT = SUM_BITS'(32 - ROW_BIASES);

  // Negative top digits have no free place for their carry-in below another row and are
  // counted instead
  logic [2:0] top_negatives;

  always_comb begin
    top_negatives = '0;
    for (int k = 0; k < TAPS; k++) begin
      top_negatives = top_negatives + 3'(digits[k][TAP_DIGITS-1].negative);
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LAYERS:0][WORDS-1:0][SUM_BITS-1:0] layer;
  /* verilator lint_on UNUSEDSIGNAL */

  // Digit d selects 0, V or 2V, inverted when negative. The sign bit of the row is inverted
  // in place of a sign extension, and the carry-in of a negative digit rides in the free bits
  // below the next row.
  for (genvar d = 0; d < TAP_DIGITS; d++) begin : g_digit
    for (genvar k = 0; k < TAPS; k++) begin : g_row
      digit_t              digit;
      logic [TEXEL_BITS:0] value;
      logic [ROW_BITS-2:0] selected;
      logic [SUM_BITS-1:0] carry_in;

      assign digit    = digits[k][d];
      assign value    = {1'b0, values[k]};
      assign selected = ({(ROW_BITS-1){digit.one}} & value)
                      | ({(ROW_BITS-1){digit.two}} & {value[TEXEL_BITS-1:0], 1'b0});

      if (d == 0) begin : g_first
        assign carry_in = '0;
      end else begin : g_next
        assign carry_in = SUM_BITS'(digits[k][d-1].negative) << (2 * d - 2);
      end

      assign layer[0][TAPS*d+k] =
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

  // Sum and carry pair
  always_comb begin
    assert final (layer[LAYERS][1][SUM_CARRY_LOW-1:0] == '0);
  end

  assign sum   = layer[LAYERS][0];
  assign carry = layer[LAYERS][1][SUM_BITS-1:SUM_CARRY_LOW];

endmodule

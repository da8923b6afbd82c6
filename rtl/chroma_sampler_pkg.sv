// ----------------------------------------------------------------------
// chroma_sampler_pkg.sv  sizes and codes of the chroma sampler
// ----------------------------------------------------------------------

package chroma_sampler_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int PAIR_BITS       = 96;
  localparam int SCAN_CHAINS     = 16;

  localparam int TEXEL_BITS      = 10;
  localparam int TAP_BITS        = 8;
  localparam int TAP_DIGITS      = TAP_BITS / 2;
  localparam int TAPS            = 4;
  localparam int SUM_BITS        = 20;

  localparam int MATRIX_BITS     = 14;
  localparam int MATRIX_DIGITS   = MATRIX_BITS / 2;
  localparam int MATRIX_POINT    = 11;
  localparam int MATRIX_SUM      = 26;
  localparam int OFFSET_BITS     = 11;
  localparam int CENTERED_BITS   = 11;
  localparam int MATRIX_ROW_BITS = CENTERED_BITS + 1;
  localparam int BIAS_BITS       = 23;

  localparam int ROW_BANKS       = 4;
  localparam int BANKS           = 8;
  localparam int WORD_BITS       = 128;
  localparam int FILL_ADDR_BITS  = 11;
  localparam int FIFO_DEPTH      = 8;

  // ------------------------------------------------------------------
  // Request word
  // ------------------------------------------------------------------

  localparam logic [1:0] KIND_PIXEL        = 2'd1;
  localparam logic [1:0] KIND_PACKET       = 2'd2;

  localparam logic [2:0] TARGET_SITING     = 3'd0;
  localparam logic [2:0] TARGET_VERTICAL   = 3'd1;
  localparam logic [2:0] TARGET_HORIZONTAL = 3'd2;
  localparam logic [2:0] TARGET_MATRIX     = 3'd3;
  localparam logic [2:0] TARGET_OFFSETS    = 3'd4;
  localparam logic [2:0] TARGET_CLIP       = 3'd5;

  // Request bits carried down the pipeline, kept at their positions in each row pair
  typedef logic [59:2] pair_fields_t;

  // Texel: Cb in the low half, Cr in the high half
  typedef logic [1:0][TEXEL_BITS-1:0] texel_t;

  // One fill beat as held in the FIFO
  typedef struct packed {
    logic                      last;
    logic [FILL_ADDR_BITS-1:0] address;
    logic [WORD_BITS-1:0]      data;
  } fill_word_t;

  // ------------------------------------------------------------------
  // Radix-4 digits of taps and matrix coefficients
  // ------------------------------------------------------------------

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  typedef digit_t [TAP_DIGITS-1:0]    tap_digits_t;
  typedef digit_t [MATRIX_DIGITS-1:0] coefficient_t;

  // Digit -2 b[2k+1] + b[2k] + b[2k-1] from the bits {b[2k+1], b[2k], b[2k-1]}
  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;

    digit.negative = bits[2];
    digit.one      = bits[1] ^ bits[0];
    digit.two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  function automatic tap_digits_t encode_tap(input logic [TAP_BITS-1:0] tap);
    tap_digits_t       digits;
    logic [TAP_BITS:0] bits;

    bits = {tap, 1'b0};
    for (int k = 0; k < TAP_DIGITS; k++) begin
      digits[k] = booth_digit(bits[2*k +: 3]);
    end
    return digits;
  endfunction

  function automatic coefficient_t encode_coefficient(input logic [MATRIX_BITS-1:0] value);
    coefficient_t         digits;
    logic [MATRIX_BITS:0] bits;

    bits = {value, 1'b0};
    for (int k = 0; k < MATRIX_DIGITS; k++) begin
      digits[k] = booth_digit(bits[2*k +: 3]);
    end
    return digits;
  endfunction

  // The part of a channel's sum that does not depend on the pixel: rounding, the output offset
  // and the carry-ins of negative digits, less the bias of the rows with an inverted sign bit. It
  // always lies within 2^22 of 2^25 and is held as its signed distance from 2^25.
  function automatic logic [BIAS_BITS-1:0] matrix_bias(input coefficient_t [2:0]      coefficients,
                                                       input logic [OFFSET_BITS-1:0] offset);
    longint bias;

    bias = (longint'(1) << (MATRIX_POINT - 1)) + (longint'($signed(offset)) << MATRIX_POINT)
         - (longint'(1) << (MATRIX_SUM - 1));
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < MATRIX_DIGITS; k++) begin
        bias = bias - (longint'(1) << (MATRIX_ROW_BITS - 1 + 2 * k));
        bias = bias + (longint'(coefficients[i][k].negative) << (2 * k));
      end
    end
    return BIAS_BITS'(bias);
  endfunction

  // ------------------------------------------------------------------
  // Carry-save trees
  // ------------------------------------------------------------------

  // Bits of a tap sum's carry word below this one are always zero and are not held
  localparam int SUM_CARRY_LOW = 4;

  // Words left after the given number of layers of 3:2 counters
  function automatic int words_after(input int words, input int layers);
    int count;

    count = words;
    for (int n = 0; n < layers; n++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int layers_to_pair(input int words);
    int layers;

    layers = 0;
    while (words_after(words, layers) > 2) begin
      layers++;
    end
    return layers;
  endfunction

  // ------------------------------------------------------------------
  // Polyphase rounding
  // ------------------------------------------------------------------

  // The sum already holds the rounding constant of 32
  function automatic logic [TEXEL_BITS-1:0] clamp_texel(input logic [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1]) begin
      return '0;
    end
    if (|sum[SUM_BITS-2:TEXEL_BITS+6]) begin
      return '1;
    end
    return sum[TEXEL_BITS+5:6];
  endfunction

endpackage

// ----------------------------------------------------------------------
// chroma_sampler_pkg.sv  sizes and codes of the chroma sampler
// ----------------------------------------------------------------------

package chroma_sampler_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int LANES          = 2;
  localparam int REQUEST_BITS   = 48 * LANES;
  localparam int RESULT_BITS    = 32 * LANES;
  localparam int SCAN_CHAINS    = 16;

  localparam int TEXEL_BITS     = 10;
  localparam int TAP_BITS       = 8;
  localparam int PRODUCT_BITS   = 18;
  localparam int SUM_BITS       = 20;

  localparam int MATRIX_BITS    = 14;
  localparam int OFFSET_BITS    = 11;
  localparam int CENTERED_BITS  = 11;
  localparam int MATRIX_PRODUCT = 25;
  localparam int MATRIX_SUM     = 27;

  localparam int ROW_BANKS      = 4;
  localparam int BANKS          = 8;
  localparam int WORD_BITS      = 128;
  localparam int FILL_ADDR_BITS = 11;
  localparam int FIFO_DEPTH     = 8;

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

  // Request bits carried down the pipeline, kept at their port positions
  typedef logic [59:2] payload_t;

  // Texel: Cb in the low half, Cr in the high half
  typedef logic [1:0][TEXEL_BITS-1:0] texel_t;

  // One fill beat as held in the FIFO
  typedef struct packed {
    logic                      last;
    logic [FILL_ADDR_BITS-1:0] address;
    logic [WORD_BITS-1:0]      data;
  } fill_word_t;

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

// ----------------------------------------------------------------------
// config_registers.sv  siting, matrix, offsets and table writes
// ----------------------------------------------------------------------

module config_registers
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                            packet_valid,
  input  pair_fields_t                          request,
  input  pair_fields_t                          payload_s2,
  input  pair_fields_t                          payload_s4,
  input  pair_fields_t                          payload_s8,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]                            vertical_set,
  output logic [1:0]                            horizontal_set,

  output logic                                  vertical_write,
  output logic [7:0]                            vertical_write_address,
  output logic [31:0]                           vertical_write_taps,
  output logic                                  horizontal_write,
  output logic [7:0]                            horizontal_write_address,
  output logic [31:0]                           horizontal_write_taps,

  output coefficient_t [2:0][2:0]               matrix,
  output logic [2:0][BIAS_BITS-1:0]             channel_bias,
  output logic [TEXEL_BITS-1:0]                 luma_offset_next,
  output logic [TEXEL_BITS-1:0]                 chroma_offset_next,
  output logic [TEXEL_BITS-1:0]                 clamp_low,
  output logic [TEXEL_BITS-1:0]                 clamp_high,
  output logic                                  clip_mask_s11
);

  // BT.2020 limited range, 10 bit, rows R, G, B
  localparam logic [2:0][2:0][MATRIX_BITS-1:0] MATRIX_RESET = '{
    0: '{0: 14'sd2392, 1:     14'sd0, 2:  14'sd3448},
    1: '{0: 14'sd2392, 1:  -14'sd385, 2: -14'sd1336},
    2: '{0: 14'sd2392, 1:  14'sd4399, 2:     14'sd0}
  };

  localparam logic [TEXEL_BITS-1:0] LUMA_OFFSET_RESET   = 10'd64;
  localparam logic [TEXEL_BITS-1:0] CHROMA_OFFSET_RESET = 10'd512;
  localparam logic [TEXEL_BITS-1:0] CLAMP_LOW_RESET     = 10'd0;
  localparam logic [TEXEL_BITS-1:0] CLAMP_HIGH_RESET    = 10'd1023;

  // ------------------------------------------------------------------
  // Siting, written at S1
  // ------------------------------------------------------------------

  logic siting_write;

  assign siting_write = packet_valid[0] && request[4:2] == TARGET_SITING;

  always_ff @(posedge clk) begin
    if (rst) begin
      vertical_set   <= '0;
      horizontal_set <= '0;
    end else if (siting_write) begin
      vertical_set   <= request[6:5];
      horizontal_set <= request[8:7];
    end
  end

  // ------------------------------------------------------------------
  // Table writes at S4 and S6
  // ------------------------------------------------------------------

  assign vertical_write             = packet_valid[2] && payload_s2[4:2] == TARGET_VERTICAL;
  assign vertical_write_address     = payload_s2[12:5];
  assign vertical_write_taps        = payload_s2[44:13];

  assign horizontal_write           = packet_valid[4] && payload_s4[4:2] == TARGET_HORIZONTAL;
  assign horizontal_write_address   = payload_s4[12:5];
  assign horizontal_write_taps      = payload_s4[44:13];

  // ------------------------------------------------------------------
  // Matrix rows, written at S9
  // ------------------------------------------------------------------

  logic matrix_write;

  assign matrix_write = packet_valid[8] && payload_s8[4:2] == TARGET_MATRIX;

  // Coefficients are held as radix-4 digits, so that the lanes' products start without an encoder.
  // The output offset is held within the bias of the channel's sum.
  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    localparam coefficient_t [2:0] RESET_DIGITS = {encode_coefficient(MATRIX_RESET[ch][2]),
                                                   encode_coefficient(MATRIX_RESET[ch][1]),
                                                   encode_coefficient(MATRIX_RESET[ch][0])};

    logic                 row_write;
    logic                 row_clk;
    coefficient_t [2:0]   coefficient;
    coefficient_t [2:0]   coefficient_next;
    logic [BIAS_BITS-1:0] bias;

    assign row_write = matrix_write && payload_s8[6:5] == 2'(ch);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (row_write | rst),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    assign coefficient_next[0] = encode_coefficient(payload_s8[20:7]);
    assign coefficient_next[1] = encode_coefficient(payload_s8[34:21]);
    assign coefficient_next[2] = encode_coefficient(payload_s8[48:35]);

    always_ff @(posedge row_clk) begin
      if (rst) begin
        coefficient <= RESET_DIGITS;
        bias        <= matrix_bias(RESET_DIGITS, '0);
      end else begin
        coefficient <= coefficient_next;
        bias        <= matrix_bias(coefficient_next, payload_s8[59:49]);
      end
    end

    assign matrix[ch]       = coefficient;
    assign channel_bias[ch] = bias;
  end

  // ------------------------------------------------------------------
  // Offsets and clamp, written at S9
  // ------------------------------------------------------------------

  logic                  offsets_write;
  logic                  offsets_clk;
  logic [TEXEL_BITS-1:0] luma_offset;
  logic [TEXEL_BITS-1:0] chroma_offset;

  assign offsets_write = packet_valid[8] && payload_s8[4:2] == TARGET_OFFSETS;

  clock_gate u_offsets_gate (
    .clk       (clk),
    .enable    (offsets_write | rst),
    .scan_en   (scan_en),
    .gated_clk (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    if (rst) begin
      luma_offset   <= LUMA_OFFSET_RESET;
      chroma_offset <= CHROMA_OFFSET_RESET;
      clamp_low     <= CLAMP_LOW_RESET;
      clamp_high    <= CLAMP_HIGH_RESET;
    end else begin
      luma_offset   <= payload_s8[14:5];
      chroma_offset <= payload_s8[24:15];
      clamp_low     <= payload_s8[34:25];
      clamp_high    <= payload_s8[44:35];
    end
  end

  // S8 subtracts the offsets one stage before a packet writes them, and takes the packet's values
  // while it is at S9
  assign luma_offset_next   = offsets_write ? payload_s8[14:5]  : luma_offset;
  assign chroma_offset_next = offsets_write ? payload_s8[24:15] : chroma_offset;

  // ------------------------------------------------------------------
  // Clip flag mask, written at S9
  // ------------------------------------------------------------------

  logic clip_write;
  logic clip_mask;

  assign clip_write = packet_valid[8] && payload_s8[4:2] == TARGET_CLIP;

  // No clock gate opens on a clip control packet alone, so the mask
  // holds its value through its own enable on the free-running clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      clip_mask <= 1'b0;
    end else if (clip_write) begin
      clip_mask <= payload_s8[5];
    end
  end

  // Result bit 31 loads in S11, one stage after the clamp acts. The copy
  // gives S11 the mask that its request saw in S10.
  always_ff @(posedge clk) begin
    clip_mask_s11 <= clip_mask;
  end

endmodule

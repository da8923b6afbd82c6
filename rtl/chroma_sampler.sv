// ----------------------------------------------------------------------
// chroma_sampler.sv  bicubic 4:2:0 chroma sampler, top level
// ----------------------------------------------------------------------

module chroma_sampler
  import chroma_sampler_pkg::*;
#(
  parameter  int LANES        = 4,
  localparam int ROW_PAIRS    = LANES / 2,
  localparam int REQUEST_BITS = PAIR_BITS * ROW_PAIRS,
  localparam int RESULT_BITS  = 32 * LANES
) (
  input  logic                          clk_core,
  input  logic                          clk_fill,
  input  logic                          rst_core_n,
  input  logic                          rst_fill_n,

  input  logic                          req_valid,
  input  logic [REQUEST_BITS-1:0]       req_data,

  input  logic                          fill_valid,
  input  logic [FILL_ADDR_BITS-1:0]     fill_addr,
  input  logic [WORD_BITS-1:0]          fill_data,
  output logic                          fill_ready,

  output logic                          res_valid,
  output logic [RESULT_BITS-1:0]        res_data,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic rst_core;
  logic rst_fill;
  logic core_in_reset;

  reset_sync u_reset_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_sync u_reset_fill (
    .clk   (clk_fill),
    .rst_n (rst_fill_n),
    .rst   (rst_fill)
  );

  // The fill port sees the core reset directly, so fill_ready falls before the flush handshake starts
  reset_sync u_reset_core_fill (
    .clk   (clk_fill),
    .rst_n (rst_core_n),
    .rst   (core_in_reset)
  );

  // ------------------------------------------------------------------
  // Request decode and configuration
  // ------------------------------------------------------------------

  logic [10:0]                      pixel_valid;
  logic [8:0]                       packet_valid;
  logic [LANES-1:0]                 lane_enable;
  pair_fields_t                     request;
  pair_fields_t                     payload_s2;
  pair_fields_t                     payload_s4;
  pair_fields_t                     payload_s8;
  logic [BANKS-1:0][7:0]            bank_address;
  logic                             line_write;
  logic [2:0]                       column_low;
  logic [ROW_PAIRS-1:0][7:0]        vertical_address;
  logic [1:0]                       row_low;
  logic [LANES-1:0][7:0]            horizontal_address;
  logic [LANES-1:0][TEXEL_BITS-1:0] luma;

  logic [1:0]                       vertical_set;
  logic [1:0]                       horizontal_set;
  logic                             vertical_write;
  logic [7:0]                       vertical_write_address;
  logic [31:0]                      vertical_write_taps;
  logic                             horizontal_write;
  logic [7:0]                       horizontal_write_address;
  logic [31:0]                      horizontal_write_taps;
  coefficient_t [2:0][2:0]          matrix;
  logic [2:0][BIAS_BITS-1:0]        channel_bias;
  logic [TEXEL_BITS-1:0]            luma_offset_next;
  logic [TEXEL_BITS-1:0]            chroma_offset_next;
  logic [TEXEL_BITS-1:0]            clamp_low;
  logic [TEXEL_BITS-1:0]            clamp_high;
  logic                             clip_mask_s11;

  logic                             line_ready;
  logic                             core_flush;

  request_decoder #(
    .LANES (LANES)
  ) u_request_decoder (
    .clk                (clk_core),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .vertical_set       (vertical_set),
    .horizontal_set     (horizontal_set),
    .line_ready         (line_ready),
    .core_flush         (core_flush),
    .pixel_valid        (pixel_valid),
    .packet_valid       (packet_valid),
    .lane_enable        (lane_enable),
    .res_valid          (res_valid),
    .request            (request),
    .payload_s2         (payload_s2),
    .payload_s4         (payload_s4),
    .payload_s8         (payload_s8),
    .bank_address       (bank_address),
    .line_write         (line_write),
    .column_low         (column_low),
    .vertical_address   (vertical_address),
    .row_low            (row_low),
    .horizontal_address (horizontal_address),
    .luma               (luma)
  );

  config_registers u_config_registers (
    .clk                      (clk_core),
    .rst                      (rst_core),
    .scan_en                  (scan_en),
    .packet_valid             (packet_valid),
    .request                  (request),
    .payload_s2               (payload_s2),
    .payload_s4               (payload_s4),
    .payload_s8               (payload_s8),
    .vertical_set             (vertical_set),
    .horizontal_set           (horizontal_set),
    .vertical_write           (vertical_write),
    .vertical_write_address   (vertical_write_address),
    .vertical_write_taps      (vertical_write_taps),
    .horizontal_write         (horizontal_write),
    .horizontal_write_address (horizontal_write_address),
    .horizontal_write_taps    (horizontal_write_taps),
    .matrix                   (matrix),
    .channel_bias             (channel_bias),
    .luma_offset_next         (luma_offset_next),
    .chroma_offset_next       (chroma_offset_next),
    .clamp_low                (clamp_low),
    .clamp_high               (clamp_high),
    .clip_mask_s11            (clip_mask_s11)
  );

  // ------------------------------------------------------------------
  // Fill path
  // ------------------------------------------------------------------

  logic                             fifo_read;
  logic                             fifo_word_valid;
  fill_word_t                       fifo_word;
  logic                             flush_done;
  logic [7:0]                       line_address;
  logic [BANKS-1:0][WORD_BITS-1:0]  line_data;

  fill_fifo u_fill_fifo (
    .scan_en       (scan_en),
    .clk_fill      (clk_fill),
    .rst_fill      (rst_fill),
    .core_in_reset (core_in_reset),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .read          (fifo_read),
    .word_valid    (fifo_word_valid),
    .word          (fifo_word),
    .core_flush    (core_flush),
    .flush_done    (flush_done)
  );

  fill_stager u_fill_stager (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .word_valid   (fifo_word_valid),
    .word         (fifo_word),
    .flush_done   (flush_done),
    .line_write   (line_write),
    .read         (fifo_read),
    .line_ready   (line_ready),
    .line_address (line_address),
    .line_data    (line_data)
  );

  // ------------------------------------------------------------------
  // Texel store and gather
  // ------------------------------------------------------------------

  texel_t [BANKS-1:0][3:0]          texels;
  texel_t [ROW_BANKS-1:0][3:0]      window;

  texel_store u_texel_store (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .read         (pixel_valid[0]),
    .bank_address (bank_address),
    .write        (line_write),
    .line_address (line_address),
    .line_data    (line_data),
    .capture      (pixel_valid[1]),
    .texels       (texels)
  );

  gather_crossbar u_gather_crossbar (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .capture    (pixel_valid[2]),
    .transport  (pixel_valid[3]),
    .column_low (column_low),
    .texels     (texels),
    .window     (window)
  );

  // ------------------------------------------------------------------
  // Coefficient store
  // ------------------------------------------------------------------

  logic [ROW_PAIRS-1:0][3:0][1:0][ROW_BANKS-1:0][TAP_BITS-1:0] vertical_taps;
  tap_digits_t [LANES-1:0][TAPS-1:0]                            horizontal_taps;

  coefficient_store #(
    .LANES (LANES)
  ) u_coefficient_store (
    .clk                      (clk_core),
    .rst                      (rst_core),
    .scan_en                  (scan_en),
    .vertical_read            (pixel_valid[2]),
    .vertical_address         (vertical_address),
    .vertical_write           (vertical_write),
    .vertical_write_address   (vertical_write_address),
    .vertical_write_taps      (vertical_write_taps),
    .vertical_capture         (pixel_valid[3]),
    .vertical_rotation        (row_low),
    .vertical_taps            (vertical_taps),
    .horizontal_read          (pixel_valid[4]),
    .horizontal_address       (horizontal_address),
    .horizontal_write         (horizontal_write),
    .horizontal_write_address (horizontal_write_address),
    .horizontal_write_taps    (horizontal_write_taps),
    .horizontal_capture       (pixel_valid[5]),
    .horizontal_taps          (horizontal_taps)
  );

  // ------------------------------------------------------------------
  // Filters and matrix
  // ------------------------------------------------------------------

  texel_t [ROW_PAIRS-1:0][3:0] column;

  for (genvar p = 0; p < ROW_PAIRS; p++) begin : g_pair
    vertical_filter u_vertical_filter (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .product_load (pixel_valid[4]),
      .sum_load     (pixel_valid[5]),
      .window       (window),
      .taps         (vertical_taps[p]),
      .column       (column[p])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0][CENTERED_BITS-1:0] chroma;

    horizontal_filter u_horizontal_filter (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .product_load  (pixel_valid[6]),
      .sum_load      (pixel_valid[7]),
      .column        (column[l/2]),
      .taps          (horizontal_taps[l]),
      .chroma_offset (chroma_offset_next),
      .centered      (chroma)
    );

    color_matrix u_color_matrix (
      .clk            (clk_core),
      .rst            (rst_core),
      .scan_en        (scan_en),
      .luma_load      (pixel_valid[7]),
      .product_load   (pixel_valid[8]),
      .sum_load       (pixel_valid[9]),
      .result_valid   (pixel_valid[10]),
      .lane_enable    (lane_enable[l]),
      .luma           (luma[l]),
      .chroma         (chroma),
      .matrix         (matrix),
      .channel_bias   (channel_bias),
      .luma_offset    (luma_offset_next),
      .clamp_low      (clamp_low),
      .clamp_high     (clamp_high),
      .clip_mask      (clip_mask_s11),
      .result         (res_data[32*l +: 32])
    );
  end

endmodule

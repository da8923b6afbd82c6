// ----------------------------------------------------------------------
// request_decoder.sv  request register, decode and sideband pipeline
// ----------------------------------------------------------------------

module request_decoder
  import chroma_sampler_pkg::*;
#(
  parameter  int LANES        = 4,
  localparam int ROW_PAIRS    = LANES / 2,
  localparam int REQUEST_BITS = PAIR_BITS * ROW_PAIRS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQUEST_BITS-1:0]      req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]                   vertical_set,
  input  logic [1:0]                   horizontal_set,
  input  logic                         line_ready,
  input  logic                         core_flush,

  output logic [10:0]                  pixel_valid,
  output logic [8:0]                   packet_valid,
  output logic [LANES-1:0]             lane_enable,
  output logic                         res_valid,

  output pair_fields_t                 request,
  output pair_fields_t                 payload_s2,
  output pair_fields_t                 payload_s4,
  output pair_fields_t                 payload_s8,

  output logic [BANKS-1:0][7:0]        bank_address,
  output logic                         line_write,
  output logic [2:0]                   column_low,
  output logic [ROW_PAIRS-1:0][7:0]    vertical_address,
  output logic [1:0]                   row_low,
  output logic [LANES-1:0][7:0]        horizontal_address,
  output logic [LANES-1:0][9:0]        luma
);

  typedef pair_fields_t [ROW_PAIRS-1:0] payload_t;

  payload_t                  payload [0:8];
  logic [8:1]                stage_clk;
  logic [2:1][1:0]           vertical_set_stage;
  logic [4:1][1:0]           horizontal_set_stage;
  logic [10:1][LANES-1:0]    enable_stage;

  // ------------------------------------------------------------------
  // S0 input register
  // ------------------------------------------------------------------

  // Port register: it loads every cycle, without a clock gate, to keep its clock skew low
  for (genvar p = 0; p < ROW_PAIRS; p++) begin : g_pair_input
    always_ff @(posedge clk) begin
      payload[0][p] <= req_data[PAIR_BITS*p+2 +: $bits(pair_fields_t)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid  <= '0;
      packet_valid <= '0;
      res_valid    <= 1'b0;
    end else begin
      pixel_valid  <= {pixel_valid[9:0], req_valid && req_data[1:0] == KIND_PIXEL};
      packet_valid <= {packet_valid[7:0], req_valid && req_data[1:0] == KIND_PACKET};
      res_valid    <= pixel_valid[10];
    end
  end

  assign request = payload[0][0];

  // ------------------------------------------------------------------
  // S1 bank addresses and fill slot
  // ------------------------------------------------------------------

  logic [5:0] row;
  logic [4:0] first_word;
  logic [3:0] even_word_high;

  assign row            = payload[0][0][29:24];
  assign first_word     = payload[0][0][36:32];
  assign even_word_high = first_word[4:1] + 4'(first_word[0]);

  // Row bank rb holds window row (rb - r) mod 4, and the window wraps at row 64
  for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_row_bank
    logic [1:0] row_offset;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] bank_row;
    /* verilator lint_on UNUSEDSIGNAL */

    assign row_offset           = 2'(rb) - row[1:0];
    assign bank_row             = row + 6'(row_offset);
    assign bank_address[2*rb]   = {bank_row[5:2], even_word_high};
    assign bank_address[2*rb+1] = {bank_row[5:2], first_word[4:1]};
  end

  assign line_write = ~pixel_valid[0] & line_ready & ~core_flush;

  // ------------------------------------------------------------------
  // Sideband pipeline
  // ------------------------------------------------------------------

  for (genvar stage = 1; stage <= 8; stage++) begin : g_stage
    payload_t held;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pixel_valid[stage-1] | packet_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      held <= payload[stage-1];
    end

    assign payload[stage] = held;
  end

  always_ff @(posedge stage_clk[1]) begin
    vertical_set_stage[1]   <= vertical_set;
    horizontal_set_stage[1] <= horizontal_set;
  end

  always_ff @(posedge stage_clk[2]) begin
    vertical_set_stage[2]   <= vertical_set_stage[1];
    horizontal_set_stage[2] <= horizontal_set_stage[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    horizontal_set_stage[3] <= horizontal_set_stage[2];
  end

  always_ff @(posedge stage_clk[4]) begin
    horizontal_set_stage[4] <= horizontal_set_stage[3];
  end

  // Lane enables
  logic [LANES-1:0] request_enable;

  for (genvar l = 0; l < LANES; l++) begin : g_enable
    assign request_enable[l] = payload[0][l/2][2 + l%2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_stage <= '0;
    end else begin
      enable_stage[1]     <= pixel_valid[0] ? request_enable : '0;
      enable_stage[10:2]  <= enable_stage[9:1];
    end
  end

  assign lane_enable = enable_stage[10];

  // ------------------------------------------------------------------
  // Stage fields
  // ------------------------------------------------------------------

  assign payload_s2 = payload[2][0];
  assign payload_s4 = payload[4][0];
  assign payload_s8 = payload[8][0];

  assign column_low = payload[2][0][32:30];
  assign row_low    = payload[2][0][25:24];

  for (genvar p = 0; p < ROW_PAIRS; p++) begin : g_pair
    assign vertical_address[p] = {vertical_set_stage[2], payload[2][p][42:37]};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign horizontal_address[l] = {horizontal_set_stage[4], payload[4][l/2][43+6*(l%2) +: 6]};
    assign luma[l]               = payload[7][l/2][4+10*(l%2) +: 10];
  end

endmodule

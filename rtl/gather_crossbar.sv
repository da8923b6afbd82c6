// ----------------------------------------------------------------------
// gather_crossbar.sv  column select beside each row bank
// ----------------------------------------------------------------------

module gather_crossbar
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  input  logic                                  capture,
  input  logic                                  transport,
  input  logic [2:0]                            column_low,
  input  texel_t [BANKS-1:0][3:0]               texels,

  output texel_t [ROW_BANKS-1:0][3:0]           window
);

  texel_t [ROW_BANKS-1:0][3:0] selected_window;

  // ------------------------------------------------------------------
  // S3 column select
  // ------------------------------------------------------------------

  for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_row_bank
    texel_t [7:0] row_texels;
    texel_t [3:0] selected;
    logic         select_clk;
    texel_t [3:0] held;

    // Tap k is texel (c + k) mod 8 of the even word followed by the odd word
    assign row_texels = {texels[2*rb+1], texels[2*rb]};

    for (genvar k = 0; k < 4; k++) begin : g_tap
      assign selected[k] = row_texels[column_low + 3'(k)];
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      held <= selected;
    end

    assign selected_window[rb] = held;
  end

  // ------------------------------------------------------------------
  // S4 transport east
  // ------------------------------------------------------------------

  // One copy feeds the vertical passes of both row pairs
  logic transport_clk;

  clock_gate u_transport_gate (
    .clk       (clk),
    .enable    (transport),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    window <= selected_window;
  end

endmodule

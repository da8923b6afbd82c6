// ----------------------------------------------------------------------
// horizontal_filter.sv  horizontal pass of one lane
// ----------------------------------------------------------------------

module horizontal_filter
  import chroma_sampler_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          product_load,
  input  logic                          sum_load,

  input  texel_t [3:0]                  column,
  input  tap_digits_t [TAPS-1:0]        taps,
  input  logic [TEXEL_BITS-1:0]         chroma_offset,

  output logic [1:0][CENTERED_BITS-1:0] centered
);

  logic [1:0][SUM_BITS-1:0]             sum;
  logic [1:0][SUM_BITS-1:SUM_CARRY_LOW] carry;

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
  // S7 products into carry-save form
  // ------------------------------------------------------------------

  for (genvar comp = 0; comp < 2; comp++) begin : g_component
    logic [TAPS-1:0][TEXEL_BITS-1:0] values;
    logic [SUM_BITS-1:0]             sum_next;
    logic [SUM_BITS-1:SUM_CARRY_LOW] carry_next;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign values[k] = column[k][comp];
    end

    tap_sum u_tap_sum (
      .digits (taps),
      .values (values),
      .sum    (sum_next),
      .carry  (carry_next)
    );

    always_ff @(posedge product_clk) begin
      sum[comp]   <= sum_next;
      carry[comp] <= carry_next;
    end
  end

  // ------------------------------------------------------------------
  // S8 carry-propagate add, rounding, clamp and chroma offset
  // ------------------------------------------------------------------

  logic [CENTERED_BITS-1:0] low_limit;
  logic [CENTERED_BITS-1:0] high_limit;

  assign low_limit  = -{1'b0, chroma_offset};
  assign high_limit = {1'b0, ~chroma_offset};

  // A second sum takes 64 times the chroma offset off before rounding. The clamp then picks a
  // centered value, and no subtraction follows it.
  for (genvar comp = 0; comp < 2; comp++) begin : g_sum
    logic [SUM_BITS-1:0]   total;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [TEXEL_BITS+6:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total   = sum[comp] + {carry[comp], SUM_CARRY_LOW'(0)};
    assign shifted = (TEXEL_BITS+7)'(sum[comp])
                   + (TEXEL_BITS+7)'({carry[comp], SUM_CARRY_LOW'(0)})
                   - {chroma_offset, 6'd0};

    always_ff @(posedge sum_clk) begin
      if (total[SUM_BITS-1]) begin
        centered[comp] <= low_limit;
      end else if (|total[SUM_BITS-2:TEXEL_BITS+6]) begin
        centered[comp] <= high_limit;
      end else begin
        centered[comp] <= shifted[TEXEL_BITS+6:6];
      end
    end
  end

endmodule

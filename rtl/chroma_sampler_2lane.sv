// ----------------------------------------------------------------------
// chroma_sampler_2lane.sv  two-lane chroma sampler, top level
// ----------------------------------------------------------------------

module chroma_sampler_2lane
  import chroma_sampler_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_fill,
  input  logic                      rst_core_n,
  input  logic                      rst_fill_n,

  input  logic                      req_valid,
  input  logic [PAIR_BITS-1:0]      req_data,

  input  logic                      fill_valid,
  input  logic [FILL_ADDR_BITS-1:0] fill_addr,
  input  logic [WORD_BITS-1:0]      fill_data,
  output logic                      fill_ready,

  output logic                      res_valid,
  output logic [63:0]               res_data,

  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  chroma_sampler #(
    .LANES (2)
  ) u_sampler (
    .clk_core   (clk_core),
    .clk_fill   (clk_fill),
    .rst_core_n (rst_core_n),
    .rst_fill_n (rst_fill_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

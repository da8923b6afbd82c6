// ----------------------------------------------------------------------
// port_trace.sv  sampler port values at every clock edge
// ----------------------------------------------------------------------

module port_trace #(
  parameter int REQUEST_BITS = 192,
  parameter int RESULT_BITS  = 128
) (
  input logic                    clk_core,
  input logic                    clk_fill,
  input logic                    rst_core_n,
  input logic                    rst_fill_n,
  input logic                    req_valid,
  input logic [REQUEST_BITS-1:0] req_data,
  input logic                    fill_valid,
  input logic [10:0]             fill_addr,
  input logic [127:0]            fill_data,
  input logic                    fill_ready,
  input logic                    res_valid,
  input logic [RESULT_BITS-1:0]  res_data,
  input logic                    scan_en,
  input logic [15:0]             scan_in,
  input logic [15:0]             scan_out
);

  timeunit 1ns;
  timeprecision 100fs;

  // Each line is printed at the end of its edge's time step, after every
  // register and testbench update of that step.
`define PORT_TRACE_VALUES rst_core_n, rst_fill_n, req_valid, req_data, fill_valid, fill_addr, fill_data, \
                          fill_ready, res_valid, res_data, scan_en, scan_in, scan_out
`define PORT_TRACE_FORMAT(edge) `"PORT %0t edge %b%b %b %h %b %h %h %b %b %h %b %h %h`"

  always @(posedge clk_core) $strobe(`PORT_TRACE_FORMAT(core+), $realtime, `PORT_TRACE_VALUES);
  always @(negedge clk_core) $strobe(`PORT_TRACE_FORMAT(core-), $realtime, `PORT_TRACE_VALUES);
  always @(posedge clk_fill) $strobe(`PORT_TRACE_FORMAT(fill+), $realtime, `PORT_TRACE_VALUES);
  always @(negedge clk_fill) $strobe(`PORT_TRACE_FORMAT(fill-), $realtime, `PORT_TRACE_VALUES);

`undef PORT_TRACE_VALUES
`undef PORT_TRACE_FORMAT

endmodule

bind chroma_sampler port_trace #(
  .REQUEST_BITS ($bits(req_data)),
  .RESULT_BITS  ($bits(res_data))
) u_port_trace (.*);

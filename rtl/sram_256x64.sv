// ----------------------------------------------------------------------
// sram_256x64.sv  texel store macro on the falling edge
// ----------------------------------------------------------------------

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic clk_inverted;
  logic chip_enable_func;

  assign clk_inverted     = ~clk;
  assign chip_enable_func = chip_enable & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk_inverted),
    .ce_in   (chip_enable_func),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

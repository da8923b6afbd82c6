// ----------------------------------------------------------------------
// texel_store.sv  eight texel banks with their registers
// ----------------------------------------------------------------------

module texel_store
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  read,
  input  logic [BANKS-1:0][7:0]                 bank_address,
  input  logic                                  write,
  input  logic [7:0]                            line_address,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       line_data,

  input  logic                                  capture,
  output texel_t [BANKS-1:0][3:0]               texels
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]  address;
    logic        chip_enable;
    logic        write_enable;
    logic        address_clk;
    logic        capture_clk;
    texel_t [3:0] held;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_lo;
    logic [63:0] read_hi;
    /* verilator lint_on UNUSEDSIGNAL */

    // ---- S1 macro inputs ----
    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read | write),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= write ? line_address : bank_address[b];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable  <= read | write;
        write_enable <= write;
      end
    end

    // ---- S2 macros ----
    // Write data comes straight from the staging word, which holds until after the write edge
    sram_256x64 u_lo (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (line_data[b][63:0]),
      .read_data    (read_lo)
    );

    sram_256x64 u_hi (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (line_data[b][127:64]),
      .read_data    (read_hi)
    );

    // ---- S2 read-data register ----
    // Only the upper 10 bits of each 16-bit container are kept
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held[0] <= {read_lo[31:22], read_lo[15:6]};
      held[1] <= {read_lo[63:54], read_lo[47:38]};
      held[2] <= {read_hi[31:22], read_hi[15:6]};
      held[3] <= {read_hi[63:54], read_hi[47:38]};
    end

    assign texels[b] = held;
  end

endmodule

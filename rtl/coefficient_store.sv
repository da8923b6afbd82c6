// ----------------------------------------------------------------------
// coefficient_store.sv  vertical and horizontal kernel tables
// ----------------------------------------------------------------------

module coefficient_store
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  vertical_read,
  input  logic [7:0]                            vertical_address,
  input  logic                                  vertical_write,
  input  logic [7:0]                            vertical_write_address,
  input  logic [31:0]                           vertical_write_taps,
  input  logic                                  vertical_capture,
  input  logic [1:0]                            vertical_rotation,
  output logic [ROW_BANKS-1:0][TAP_BITS-1:0]    vertical_taps,

  input  logic                                  horizontal_read,
  input  logic [LANES-1:0][7:0]                 horizontal_address,
  input  logic                                  horizontal_write,
  input  logic [7:0]                            horizontal_write_address,
  input  logic [31:0]                           horizontal_write_taps,
  input  logic                                  horizontal_capture,
  output logic [LANES-1:0][31:0]                horizontal_taps
);

  // ------------------------------------------------------------------
  // Vertical table, read at S4
  // ------------------------------------------------------------------

  logic [7:0]  vertical_ram_address;
  logic [31:0] vertical_ram_data;
  logic        vertical_chip_enable;
  logic        vertical_write_enable;
  logic [31:0] vertical_read_data;
  logic        vertical_address_clk;
  logic        vertical_data_clk;
  logic        vertical_capture_clk;

  clock_gate u_vertical_address_gate (
    .clk       (clk),
    .enable    (vertical_read | vertical_write),
    .scan_en   (scan_en),
    .gated_clk (vertical_address_clk)
  );

  clock_gate u_vertical_data_gate (
    .clk       (clk),
    .enable    (vertical_write),
    .scan_en   (scan_en),
    .gated_clk (vertical_data_clk)
  );

  clock_gate u_vertical_capture_gate (
    .clk       (clk),
    .enable    (vertical_capture),
    .scan_en   (scan_en),
    .gated_clk (vertical_capture_clk)
  );

  always_ff @(posedge vertical_address_clk) begin
    vertical_ram_address <= vertical_write ? vertical_write_address : vertical_address;
  end

  always_ff @(posedge vertical_data_clk) begin
    vertical_ram_data <= vertical_write_taps;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vertical_chip_enable  <= 1'b0;
      vertical_write_enable <= 1'b0;
    end else begin
      vertical_chip_enable  <= vertical_read | vertical_write;
      vertical_write_enable <= vertical_write;
    end
  end

  sram_256x32 u_vertical (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (vertical_chip_enable),
    .write_enable (vertical_write_enable),
    .address      (vertical_ram_address),
    .write_data   (vertical_ram_data),
    .read_data    (vertical_read_data)
  );

  // Rows leave the crossbar in bank order, so row bank rb takes tap (rb - r) mod 4
  for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_rotate
    logic [1:0] tap_index;

    assign tap_index = 2'(rb) - vertical_rotation;

    always_ff @(posedge vertical_capture_clk) begin
      vertical_taps[rb] <= vertical_read_data[8*tap_index +: 8];
    end
  end

  // ------------------------------------------------------------------
  // Horizontal tables, one copy a lane, read at S6
  // ------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]  ram_address;
    logic [31:0] ram_data;
    logic        chip_enable;
    logic        write_enable;
    logic [31:0] read_data;
    logic        address_clk;
    logic        data_clk;
    logic        capture_clk;
    logic [31:0] held;

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (horizontal_read | horizontal_write),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (horizontal_write),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (horizontal_capture),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge address_clk) begin
      ram_address <= horizontal_write ? horizontal_write_address : horizontal_address[l];
    end

    always_ff @(posedge data_clk) begin
      ram_data <= horizontal_write_taps;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable  <= horizontal_read | horizontal_write;
        write_enable <= horizontal_write;
      end
    end

    sram_256x32 u_horizontal (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (ram_address),
      .write_data   (ram_data),
      .read_data    (read_data)
    );

    always_ff @(posedge capture_clk) begin
      held <= read_data;
    end

    assign horizontal_taps[l] = held;
  end

endmodule

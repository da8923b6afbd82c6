// ----------------------------------------------------------------------
// coefficient_store.sv  vertical and horizontal kernel tables
// ----------------------------------------------------------------------

module coefficient_store
  import chroma_sampler_pkg::*;
#(
  parameter  int LANES     = 4,
  localparam int ROW_PAIRS = LANES / 2
) (
  input  logic                                               clk,
  input  logic                                               rst,
  input  logic                                               scan_en,

  input  logic                                               vertical_read,
  input  logic [ROW_PAIRS-1:0][7:0]                          vertical_address,
  input  logic                                               vertical_write,
  input  logic [7:0]                                         vertical_write_address,
  input  logic [31:0]                                        vertical_write_taps,
  input  logic                                               vertical_capture,
  input  logic [1:0]                                         vertical_rotation,
  output logic [ROW_PAIRS-1:0][3:0][1:0][ROW_BANKS-1:0][TAP_BITS-1:0] vertical_taps,

  input  logic                                               horizontal_read,
  input  logic [LANES-1:0][7:0]                              horizontal_address,
  input  logic                                               horizontal_write,
  input  logic [7:0]                                         horizontal_write_address,
  input  logic [31:0]                                        horizontal_write_taps,
  input  logic                                               horizontal_capture,
  output tap_digits_t [LANES-1:0][TAPS-1:0]                  horizontal_taps
);

  // ------------------------------------------------------------------
  // Vertical tables, one copy a row pair, read at S4
  // ------------------------------------------------------------------

  for (genvar p = 0; p < ROW_PAIRS; p++) begin : g_pair
    logic [7:0]  ram_address;
    logic [31:0] ram_data;
    logic        chip_enable;
    logic        write_enable;
    logic [31:0] read_data;
    logic        address_clk;
    logic        data_clk;
    logic        capture_clk;

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (vertical_read | vertical_write),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (vertical_write),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (vertical_capture),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge address_clk) begin
      ram_address <= vertical_write ? vertical_write_address : vertical_address[p];
    end

    always_ff @(posedge data_clk) begin
      ram_data <= vertical_write_taps;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable  <= vertical_read | vertical_write;
        write_enable <= vertical_write;
      end
    end

    sram_256x32 u_vertical (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (ram_address),
      .write_data   (ram_data),
      .read_data    (read_data)
    );

    // Rows leave the crossbar in bank order, so row bank rb takes tap (rb - r) mod 4. The
    // rotation is decoded a stage ahead, which leaves one level of logic after the macro. Each
    // column and component of the window has a copy of the taps, to keep the fan-out into the
    // products low.
    logic [3:0]                                   rotation;
    logic [3:0][1:0][ROW_BANKS-1:0][TAP_BITS-1:0] held;

    always_ff @(posedge address_clk) begin
      rotation <= 4'b0001 << vertical_rotation;
    end

    for (genvar rb = 0; rb < ROW_BANKS; rb++) begin : g_rotate
      logic [TAP_BITS-1:0] selected;

      always_comb begin
        selected = '0;
        for (int r = 0; r < 4; r++) begin
          selected = selected | ({TAP_BITS{rotation[r]}} & read_data[8*((rb - r + 4) % 4) +: 8]);
        end
      end

      for (genvar k = 0; k < 4; k++) begin : g_column
        for (genvar comp = 0; comp < 2; comp++) begin : g_component
          always_ff @(posedge capture_clk) begin
            held[k][comp][rb] <= selected;
          end
        end
      end
    end

    assign vertical_taps[p] = held;
  end

  // ------------------------------------------------------------------
  // Horizontal tables, one copy a lane, read at S6
  // ------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]             ram_address;
    logic [31:0]            ram_data;
    logic                   chip_enable;
    logic                   write_enable;
    logic [31:0]            read_data;
    logic                   address_clk;
    logic                   data_clk;
    logic                   capture_clk;
    tap_digits_t [TAPS-1:0] held;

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

    // Taps are held as radix-4 digits, encoded on the way from the macro
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      always_ff @(posedge capture_clk) begin
        held[k] <= encode_tap(read_data[8*k +: 8]);
      end
    end

    assign horizontal_taps[l] = held;
  end

endmodule

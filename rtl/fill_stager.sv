// ----------------------------------------------------------------------
// fill_stager.sv  one staged fill line
// ----------------------------------------------------------------------

module fill_stager
  import chroma_sampler_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  word_valid,
  input  fill_word_t                            word,
  input  logic                                  flush_done,
  input  logic                                  line_write,

  output logic                                  read,
  output logic                                  line_ready,
  output logic [7:0]                            line_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]       line_data
);

  logic [2:0] bank;

  assign read = word_valid & ~line_ready;
  assign bank = {word.address[6:5], word.address[0]};

  // ---- staging words ----
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 word_clk;
    logic [WORD_BITS-1:0] held;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read && bank == 3'(b)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= word.data;
    end

    assign line_data[b] = held;
  end

  // ---- line address and state ----
  always_ff @(posedge clk) begin
    if (read && word.last) begin
      line_address <= {word.address[10:7], word.address[4:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_done) begin
      line_ready <= 1'b0;
    end else if (read && word.last) begin
      line_ready <= 1'b1;
    end else if (line_write) begin
      line_ready <= 1'b0;
    end
  end

endmodule

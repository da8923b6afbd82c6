// ----------------------------------------------------------------------
// fill_fifo.sv  fill word FIFO and flush handshake
// ----------------------------------------------------------------------

module fill_fifo
  import chroma_sampler_pkg::*;
(
  input  logic                                  scan_en,

  input  logic                                  clk_fill,
  input  logic                                  rst_fill,
  input  logic                                  core_in_reset,
  input  logic                                  fill_valid,
  input  logic [FILL_ADDR_BITS-1:0]             fill_addr,
  input  logic [WORD_BITS-1:0]                  fill_data,
  output logic                                  fill_ready,

  input  logic                                  clk_core,
  input  logic                                  rst_core,
  input  logic                                  read,
  output logic                                  word_valid,
  output fill_word_t                            word,
  output logic                                  core_flush,
  output logic                                  flush_done
);

  fill_word_t entry [FIFO_DEPTH];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;

  logic       fill_request;
  logic       fill_stop;
  logic       fill_cleared;
  logic       fill_ack;
  logic       flush_seen;
  logic       request_seen;
  logic       ack_seen;

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_cell u_write (
      .clk (clk_core),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );

    sync_cell u_read (
      .clk (clk_fill),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  sync_cell u_flush_sync (
    .clk (clk_fill),
    .d   (core_flush),
    .q   (flush_seen)
  );

  sync_cell u_request_sync (
    .clk (clk_core),
    .d   (fill_request),
    .q   (request_seen)
  );

  sync_cell u_ack_sync (
    .clk (clk_core),
    .d   (fill_ack),
    .q   (ack_seen)
  );

  // ------------------------------------------------------------------
  // Fill side
  // ------------------------------------------------------------------

  logic [2:0] beat_count;
  logic       drop_line;
  logic       accept;
  logic       last_beat;
  logic       store_beat;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray_next;
  logic [3:0] write_binary_step;
  logic [3:0] write_gray_step;
  logic [3:0] full_pattern;
  logic       full_now;
  logic       full_after_beat;
  logic       full_next;

  assign accept     = fill_valid & fill_ready;
  assign last_beat  = beat_count == 3'd7;
  assign store_beat = accept & ~drop_line;

  always_comb begin
    write_binary_next = write_binary;
    if (fill_stop) begin
      write_binary_next = '0;
    end else if (store_beat) begin
      write_binary_next = write_binary + 4'd1;
    end
  end

  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  // Full is prepared for both outcomes from registers, and the late fill_valid only selects one
  assign write_binary_step = write_binary + 4'd1;
  assign write_gray_step   = write_binary_step ^ (write_binary_step >> 1);
  assign full_pattern      = {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign full_now          = write_gray == full_pattern;
  assign full_after_beat   = write_gray_step == full_pattern;
  assign full_next         = store_beat ? full_after_beat : full_now;

  // No reset here: only a flush clears the write pointer, while the core side is stopped and
  // cannot see the jump
  always_ff @(posedge clk_fill) begin
    write_binary <= write_binary_next;
    write_gray   <= write_gray_next;
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic       entry_clk;
    fill_word_t held;

    clock_gate u_gate (
      .clk       (clk_fill),
      .enable    (store_beat && write_binary[2:0] == 3'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= '{last: last_beat, address: fill_addr, data: fill_data};
    end

    assign entry[e] = held;
  end

  // ---- ready ----
  // fill_ready is cleared straight from the reset synchronizers. The rest of the fill side is
  // reset one edge later, so that a beat taken while fill_ready was still 1 is stored and counted
  // by logic that is not yet in reset, and is then dropped by the flush.
  logic fill_reset;

  always_ff @(posedge clk_fill) begin
    fill_reset <= rst_fill;
  end

  always_ff @(posedge clk_fill) begin
    if (rst_fill || core_in_reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ~fill_request & ~flush_seen & ~fill_stop & ~fill_ack & ~full_next;
    end
  end

  // ---- flush and beat count ----
  // The acknowledge waits on a flag, not on the pointer, because the pointer is unknown until the first flush
  always_ff @(posedge clk_fill) begin
    if (fill_reset) begin
      fill_request <= 1'b1;
      fill_stop    <= 1'b0;
      fill_cleared <= 1'b0;
      fill_ack     <= 1'b0;
      beat_count   <= '0;
      drop_line    <= 1'b0;
    end else begin
      fill_request <= fill_request & ~flush_seen;
      fill_stop    <= flush_seen;
      fill_cleared <= flush_seen & fill_stop;
      fill_ack     <= flush_seen & (fill_ack | fill_cleared);

      if (accept) begin
        beat_count <= beat_count + 3'd1;
      end

      // Beats left of a line cut by a flush are taken and dropped
      if (fill_stop) begin
        drop_line <= beat_count != '0;
      end else if (accept && last_beat) begin
        drop_line <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  logic [3:0] read_binary_next;

  assign flush_done       = core_flush & ack_seen & ~request_seen & ~rst_core;
  assign word_valid       = ~core_flush && read_gray != write_gray_seen;
  assign word             = entry[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_flush  <= 1'b1;
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      core_flush <= request_seen | (core_flush & ~ack_seen);

      if (flush_done) begin
        read_binary <= '0;
        read_gray   <= '0;
      end else if (read) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------
// reset_four_state_tb.sv  outputs known after both resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_four_state_tb;
  localparam real CORE_PERIOD   = 0.952;
  localparam real FILL_PERIOD   = 1.25;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 32;

  logic         clk_core   = 0;
  logic         clk_fill   = 0;
  logic         rst_core_n = 0;
  logic         rst_fill_n = 0;
  wire          fill_ready;
  wire          res_valid;
  wire  [`SAMPLER_RESULT_BITS-1:0] res_data;

  `SAMPLER_LEVEL dut (
    .clk_core   (clk_core),
    .clk_fill   (clk_fill),
    .rst_core_n (rst_core_n),
    .rst_fill_n (rst_fill_n),
    .req_valid  (1'b0),
    .req_data   ('0),
    .fill_valid (1'b0),
    .fill_addr  ('0),
    .fill_data  ('0),
    .fill_ready (fill_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FILL_PERIOD / 2) clk_fill = ~clk_fill;

  // Both resets from the start, each for its minimum length, and each
  // released a quarter period after an edge of its own clock.
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 4) rst_core_n = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_fill);
        #(FILL_PERIOD / 4) rst_fill_n = 1;
      end
    join
  end

  // Registers inside the design that must be known once both resets
  // have ended. The check writes this module for each run, with no
  // register for the RTL.
  reset_four_state_registers registers ();

  int samples = 0;
  int unknown = 0;
  int register_unknown = 0;

  task automatic sample(string phase);
    samples++;
    if ($isunknown({res_valid, res_data, fill_ready})) begin
      if (unknown < 5)
        $display("%s at %t: res_valid %b fill_ready %b res_data %h", phase, $realtime, res_valid, fill_ready, res_data);
      unknown++;
    end
    if (phase == "after reset" && $isunknown(registers.state))
      register_unknown++;
  endtask

  // The outputs are judged from the fourth fill edge of the reset, by
  // which both domains have cleared their port registers.
  initial begin
    repeat (4) @(posedge clk_fill);
    while (!(rst_core_n && rst_fill_n)) begin
      @(negedge clk_fill);
      sample("in reset");
    end
    repeat (SETTLE_CYCLES) begin
      @(negedge clk_fill);
      sample("after reset");
    end
    $display("RESET samples %0d unknown %0d res_valid %b fill_ready %b", samples, unknown, res_valid, fill_ready);
    registers.report();
    $display("RESET registers %0d unknown in %0d samples", registers.COUNT, register_unknown);
    $finish;
  end
endmodule

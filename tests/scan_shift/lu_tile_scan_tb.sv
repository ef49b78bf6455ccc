// ============================================================================
// lu_tile_scan_tb.sv
// Scan shift run of the lu_tile netlist
// ============================================================================

`timescale 1ns/1ps

module lu_tile_scan_tb;

  localparam real PERIOD_NS = 10.0;

  `include "lu_tile_ports.svh"

  logic        start;
  logic [1:0]  done;

  // Shift mode, with every data input held low
  assign rst       = 1'b0;
  assign scan_en   = 1'b1;
  assign test_mode = 1'b1;
  assign col_ctrl  = 4'b0000;
  assign a_in_data = 32'd0;
  assign a_in_tag  = 6'd0;
  assign b_in_data = 32'd0;
  assign b_in_tag  = 6'd0;
  assign d_in_data = 64'd0;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  scan_chain_check #(.CHAIN(0)) u_chain_0 (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in[0]),
    .scan_out (scan_out[0]),
    .done     (done[0])
  );

  scan_chain_check #(.CHAIN(1)) u_chain_1 (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in[1]),
    .scan_out (scan_out[1]),
    .done     (done[1])
  );

  // --------------------------------------------------------------------------
  // Clock and run
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    start = 1'b0;
    repeat (4) @(negedge clk);
    start = 1'b1;
    wait (&done);
    $display("SCAN RUN END");
    $finish;
  end

endmodule

// ============================================================================
// lu_engine_scan_tb.sv
// Scan shift run of the lu_engine netlist
// ============================================================================

`timescale 1ns/1ps

module lu_engine_scan_tb;

  localparam real PERIOD_NS     = 10.0;
  localparam real RING_PHASE_NS = 3.0;
  localparam int  CORE_CHAINS   = 10;
  localparam int  RING_CHAIN    = 10;

  `include "lu_engine_ports.svh"

  logic          start;
  logic [10:0]   done;

  // Shift mode, with the streams and the ring quiet
  assign ld_valid      = 1'b0;
  assign ld_data       = 256'd0;
  assign st_ready      = 1'b0;
  assign ring_in_valid = 1'b0;
  assign ring_in_data  = 40'd0;
  assign ring_node_id  = 5'd0;
  assign scan_en       = 1'b1;
  assign test_mode     = 1'b1;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  // Array and core chains shift on clk, the ring chain on ring_clk
  for (genvar chain = 0; chain < CORE_CHAINS; chain++) begin : g_core
    scan_chain_check #(.CHAIN(chain)) u_chain (
      .clk      (clk),
      .start    (start),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain])
    );
  end

  scan_chain_check #(.CHAIN(RING_CHAIN)) u_chain_ring (
    .clk      (ring_clk),
    .start    (start),
    .scan_in  (scan_in[RING_CHAIN]),
    .scan_out (scan_out[RING_CHAIN]),
    .done     (done[RING_CHAIN])
  );

  // --------------------------------------------------------------------------
  // Clocks and run
  // --------------------------------------------------------------------------

  // Both clocks run at the shift period, the ring clock at another phase
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // The resets are pulsed once as a tester would, then held off
  initial begin
    start      = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    start = 1'b1;
    wait (&done);
    $display("SCAN RUN END");
    $finish;
  end

endmodule

// ============================================================================
// lu_tile_scan_tb.sv
// Scan shift run of the lu_tile netlist
// ============================================================================

`timescale 1ns/1ps

module lu_tile_scan_tb;

  localparam real PERIOD_NS = 10.0;

  logic        clk;
  logic        start;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [1:0]  done;
  logic [31:0] a_out_data;
  logic [5:0]  a_out_tag;
  logic [31:0] b_out_data;
  logic [5:0]  b_out_tag;
  logic [63:0] d_out_data;

  lu_tile dut (
    .clk        (clk),
    .rst        (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .col_ctrl   (4'b0000),
    .a_in_data  (32'd0),
    .a_in_tag   (6'd0),
    .a_out_data (a_out_data),
    .a_out_tag  (a_out_tag),
    .b_in_data  (32'd0),
    .b_in_tag   (6'd0),
    .b_out_data (b_out_data),
    .b_out_tag  (b_out_tag),
    .d_in_data  (64'd0),
    .d_out_data (d_out_data)
  );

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

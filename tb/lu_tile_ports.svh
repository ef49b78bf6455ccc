// ============================================================================
// lu_tile_ports.svh
// Port signals and instance of the systolic tile
// ============================================================================

logic        clk;
logic        rst;
logic        scan_en;
logic        test_mode;
logic [1:0]  scan_in;
logic [1:0]  scan_out;
logic [3:0]  col_ctrl;
logic [31:0] a_in_data;
logic [5:0]  a_in_tag;
logic [31:0] a_out_data;
logic [5:0]  a_out_tag;
logic [31:0] b_in_data;
logic [5:0]  b_in_tag;
logic [31:0] b_out_data;
logic [5:0]  b_out_tag;
logic [63:0] d_in_data;
logic [63:0] d_out_data;

lu_tile dut (
  .clk        (clk),
  .rst        (rst),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .scan_in    (scan_in),
  .scan_out   (scan_out),
  .col_ctrl   (col_ctrl),
  .a_in_data  (a_in_data),
  .a_in_tag   (a_in_tag),
  .a_out_data (a_out_data),
  .a_out_tag  (a_out_tag),
  .b_in_data  (b_in_data),
  .b_in_tag   (b_in_tag),
  .b_out_data (b_out_data),
  .b_out_tag  (b_out_tag),
  .d_in_data  (d_in_data),
  .d_out_data (d_out_data)
);

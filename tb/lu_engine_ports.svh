// ============================================================================
// lu_engine_ports.svh
// Port signals and instance of the engine top
// ============================================================================

logic          clk;
logic          rst_n;
logic          ring_clk;
logic          ring_rst_n;
logic          ld_valid;
logic          ld_ready;
logic [255:0]  ld_data;
logic          st_valid;
logic          st_ready;
logic [255:0]  st_data;
logic          ring_in_valid;
logic [39:0]   ring_in_data;
logic          ring_out_valid;
logic [39:0]   ring_out_data;
logic [4:0]    ring_node_id;
logic          busy;
logic          scan_en;
logic          test_mode;
logic [10:0]   scan_in;
logic [10:0]   scan_out;

lu_engine dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ld_valid       (ld_valid),
  .ld_ready       (ld_ready),
  .ld_data        (ld_data),
  .st_valid       (st_valid),
  .st_ready       (st_ready),
  .st_data        (st_data),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .ring_node_id   (ring_node_id),
  .busy           (busy),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);

// ============================================================================
// lu_engine.sv
// LU panel factorization engine top
// ============================================================================

module lu_engine #(
  parameter int COLUMNS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic [255:0]  ld_data,

  output logic          st_valid,
  input  logic          st_ready,
  output logic [255:0]  st_data,

  input  logic          ring_in_valid,
  input  logic [39:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [39:0]   ring_out_data,
  input  logic [4:0]    ring_node_id,

  output logic          busy,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [10:0]   scan_in,
  output logic [10:0]   scan_out
);

  localparam int TILE_ROWS = 4;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_release;
  logic ring_reset_release;
  logic rst;
  logic ring_rst;

  lu_sync u_sync_core_reset (
    .clk      (clk),
    .clear_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_reset_release)
  );

  lu_sync u_sync_ring_reset (
    .clk      (ring_clk),
    .clear_n  (ring_rst_n),
    .data_in  (1'b1),
    .data_out (ring_reset_release)
  );

  assign rst      = !core_reset_release;
  assign ring_rst = !ring_reset_release;

  // One register stage a tile row. The rows' registers are equal, so they
  // are kept, or synthesis merges them into one flop that drives every tile.
  logic [TILE_ROWS-1:0] tile_rst_q;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_tile_reset
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_q <= rst;
    end

    assign tile_rst_q[r] = reset_q;
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic        node_request_valid;
  logic        node_request_write;
  logic [7:0]  node_request_address;
  logic [19:0] node_request_data;
  logic        node_response_valid;
  logic [2:0]  node_response_error;
  logic [19:0] node_response_data;

  logic        core_request_valid;
  logic        core_request_write;
  logic [7:0]  core_request_address;
  logic [19:0] core_request_data;
  logic        core_response_valid;
  logic [2:0]  core_response_error;
  logic [19:0] core_response_data;

  lu_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .ring_node_id         (ring_node_id),
    .node_request_valid   (node_request_valid),
    .node_request_write   (node_request_write),
    .node_request_address (node_request_address),
    .node_request_data    (node_request_data),
    .node_response_valid  (node_response_valid),
    .node_response_error  (node_response_error),
    .node_response_data   (node_response_data)
  );

  lu_ring_cdc u_ring_cdc (
    .clk                  (clk),
    .rst                  (rst),
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .node_request_valid   (node_request_valid),
    .node_request_write   (node_request_write),
    .node_request_address (node_request_address),
    .node_request_data    (node_request_data),
    .node_response_valid  (node_response_valid),
    .node_response_error  (node_response_error),
    .node_response_data   (node_response_data),
    .core_request_valid   (core_request_valid),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_response_valid  (core_response_valid),
    .core_response_error  (core_response_error),
    .core_response_data   (core_response_data)
  );

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic         load_enable;
  logic [11:0]  load_beats;
  logic         load_valid;
  logic [255:0] load_data;
  logic         load_take;
  logic         store_push;
  logic [255:0] store_data;
  logic         store_credit;

  lu_stream u_stream (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .load_enable  (load_enable),
    .load_beats   (load_beats),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .load_take    (load_take),
    .store_push   (store_push),
    .store_data   (store_data),
    .store_credit (store_credit)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        c_read_valid;
  logic [2:0]  c_read_bank;
  logic [7:0]  c_read_address;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic        step_valid;
  logic        step_select;
  logic        step_last;
  logic        step_a_operand;
  logic        step_load;
  logic [2:0]  step_element;
  logic [2:0]  load_bank;
  logic [7:0]  load_row;
  logic [7:0]  load_row_valid;
  logic        step_b_operand;
  logic        step_b_read;
  logic [2:0]  step_b_bank;
  logic [7:0]  step_b_address;
  logic        rank_valid;
  logic [2:0]  rank_lane;
  logic        rank_select;
  logic        rank_operand;
  logic [3:0]  rank_index;
  logic        swap_read_valid;
  logic [2:0]  swap_read_bank;
  logic [7:0]  swap_read_address;
  logic        hold_mode;
  logic        pivot_load;
  logic [2:0]  pivot_lane;
  logic        pivot_nonzero;
  logic        shift_request;
  logic        shift_from_spine;
  logic        shift_push;
  logic        array_enable;
  logic        write_load;
  logic [1:0]  write_source;
  logic        write_merge;
  logic [2:0]  write_merge_lane;
  logic [3:0]  write_merge_index;
  logic        hold_load;
  logic        store_read;
  logic        search_clear;
  logic        search_valid;
  logic        search_scale;
  logic        search_last;
  logic        search_source;
  logic [2:0]  search_lane;
  logic [7:0]  search_address;
  logic        search_done;
  logic [7:0]  best_address;
  logic        best_zero;
  logic        record_valid;
  logic [5:0]  record_column;
  logic [5:0]  pivot_read_index;
  logic [7:0]  pivot_read_data;

  lu_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .core_request_valid   (core_request_valid),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_response_valid  (core_response_valid),
    .core_response_error  (core_response_error),
    .core_response_data   (core_response_data),
    .busy                 (busy),
    .load_enable          (load_enable),
    .load_beats           (load_beats),
    .load_valid           (load_valid),
    .load_take            (load_take),
    .store_read           (store_read),
    .store_credit         (store_credit),
    .c_read_valid         (c_read_valid),
    .c_read_bank          (c_read_bank),
    .c_read_address       (c_read_address),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .step_valid           (step_valid),
    .step_select          (step_select),
    .step_last            (step_last),
    .step_a_operand       (step_a_operand),
    .step_load            (step_load),
    .step_element         (step_element),
    .load_bank            (load_bank),
    .load_row             (load_row),
    .load_row_valid       (load_row_valid),
    .step_b_operand       (step_b_operand),
    .step_b_read          (step_b_read),
    .step_b_bank          (step_b_bank),
    .step_b_address       (step_b_address),
    .rank_valid           (rank_valid),
    .rank_lane            (rank_lane),
    .rank_select          (rank_select),
    .rank_operand         (rank_operand),
    .rank_index           (rank_index),
    .swap_read_valid      (swap_read_valid),
    .swap_read_bank       (swap_read_bank),
    .swap_read_address    (swap_read_address),
    .hold_mode            (hold_mode),
    .pivot_load           (pivot_load),
    .pivot_lane           (pivot_lane),
    .pivot_nonzero        (pivot_nonzero),
    .shift_request        (shift_request),
    .shift_from_spine     (shift_from_spine),
    .shift_push           (shift_push),
    .array_enable         (array_enable),
    .write_load           (write_load),
    .write_source         (write_source),
    .write_merge          (write_merge),
    .write_merge_lane     (write_merge_lane),
    .write_merge_index    (write_merge_index),
    .hold_load            (hold_load),
    .search_clear         (search_clear),
    .search_valid         (search_valid),
    .search_scale         (search_scale),
    .search_last          (search_last),
    .search_source        (search_source),
    .search_lane          (search_lane),
    .search_address       (search_address),
    .search_done          (search_done),
    .best_address         (best_address),
    .best_zero            (best_zero),
    .record_valid         (record_valid),
    .record_column        (record_column),
    .pivot_read_index     (pivot_read_index),
    .pivot_read_data      (pivot_read_data)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic          a_read_valid;
  logic [2:0]    a_read_bank;
  logic [7:0]    a_read_address;
  logic          b_read_valid;
  logic [2:0]    b_read_bank;
  logic [7:0]    b_read_address;
  logic [255:0]  write_data;
  logic [2047:0] read_data;
  logic [7:0]    a_data_valid;
  logic [7:0]    b_data_valid;
  logic [7:0]    c_data_valid;

  lu_bank #(
    .BANK (3'd0)
  ) u_bank_0 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[255:0]),
    .a_data_valid   (a_data_valid[0]),
    .b_data_valid   (b_data_valid[0]),
    .c_data_valid   (c_data_valid[0])
  );

  lu_bank #(
    .BANK (3'd1)
  ) u_bank_1 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[511:256]),
    .a_data_valid   (a_data_valid[1]),
    .b_data_valid   (b_data_valid[1]),
    .c_data_valid   (c_data_valid[1])
  );

  lu_bank #(
    .BANK (3'd2)
  ) u_bank_2 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[767:512]),
    .a_data_valid   (a_data_valid[2]),
    .b_data_valid   (b_data_valid[2]),
    .c_data_valid   (c_data_valid[2])
  );

  lu_bank #(
    .BANK (3'd3)
  ) u_bank_3 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[1023:768]),
    .a_data_valid   (a_data_valid[3]),
    .b_data_valid   (b_data_valid[3]),
    .c_data_valid   (c_data_valid[3])
  );

  lu_bank #(
    .BANK (3'd4)
  ) u_bank_4 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[1279:1024]),
    .a_data_valid   (a_data_valid[4]),
    .b_data_valid   (b_data_valid[4]),
    .c_data_valid   (c_data_valid[4])
  );

  lu_bank #(
    .BANK (3'd5)
  ) u_bank_5 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[1535:1280]),
    .a_data_valid   (a_data_valid[5]),
    .b_data_valid   (b_data_valid[5]),
    .c_data_valid   (c_data_valid[5])
  );

  lu_bank #(
    .BANK (3'd6)
  ) u_bank_6 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[1791:1536]),
    .a_data_valid   (a_data_valid[6]),
    .b_data_valid   (b_data_valid[6]),
    .c_data_valid   (c_data_valid[6])
  );

  lu_bank #(
    .BANK (3'd7)
  ) u_bank_7 (
    .clk            (clk),
    .rst            (rst),
    .a_read_valid   (a_read_valid),
    .a_read_bank    (a_read_bank),
    .a_read_address (a_read_address),
    .b_read_valid   (b_read_valid),
    .b_read_bank    (b_read_bank),
    .b_read_address (b_read_address),
    .c_read_valid   (c_read_valid),
    .c_read_bank    (c_read_bank),
    .c_read_address (c_read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (read_data[2047:1792]),
    .a_data_valid   (a_data_valid[7]),
    .b_data_valid   (b_data_valid[7]),
    .c_data_valid   (c_data_valid[7])
  );

  // ==========================================================================
  // Feeders, write-back, pivot and reciprocal
  // ==========================================================================

  // Every valid flag of these units is idle before busy falls, so they stop
  // with it. The B feeder stays on clk, because it drives col_ctrl down.
  // datapath_clk clocks only the units' ungated registers. Their own gates
  // take clk and AND busy into their enables, because the clock tree cannot
  // balance a gate behind another gate.
  logic datapath_clk;

  lu_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [127:0] a_lane_data;
  logic [23:0]  a_lane_tag;
  logic [16*COLUMNS-1:0] b_lane_data;
  logic [3*COLUMNS-1:0]  b_lane_tag;
  logic [32*COLUMNS-1:0] drain_in;
  logic [32*COLUMNS-1:0] drain_out;
  logic [63:0]  col_ctrl;
  logic         shift_next;
  logic         push_next;
  logic [255:0] b_bus;
  logic [255:0] c_bus;
  logic [255:0] spine_data;
  logic         pivot_valid;
  logic [31:0]  pivot_data;
  logic         scale_valid;
  logic [31:0]  scale_data;
  logic         scaled_valid;
  logic [31:0]  scaled_data;

  lu_feed_a u_feed_a (
    .clk              (datapath_clk),
    .free_clk         (clk),
    .datapath_enable  (busy),
    .rst              (rst),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_select      (step_select),
    .step_last        (step_last),
    .step_operand     (step_a_operand),
    .step_load        (step_load),
    .step_element     (step_element),
    .load_bank        (load_bank),
    .load_row         (load_row),
    .load_row_valid   (load_row_valid),
    .rank_valid       (rank_valid),
    .rank_lane        (rank_lane),
    .rank_select      (rank_select),
    .rank_operand     (rank_operand),
    .scaled_data      (scaled_data),
    .a_read_valid     (a_read_valid),
    .a_read_bank      (a_read_bank),
    .a_read_address   (a_read_address),
    .read_data        (read_data),
    .a_data_valid     (a_data_valid),
    .lane_data        (a_lane_data),
    .lane_tag         (a_lane_tag)
  );

  lu_feed_b u_feed_b (
    .clk               (clk),
    .rst               (rst),
    .scan_en            (scan_en),
    .step_valid        (step_valid),
    .step_select       (step_select),
    .step_last         (step_last),
    .step_operand      (step_b_operand),
    .step_read         (step_b_read),
    .step_bank         (step_b_bank),
    .step_address      (step_b_address),
    .swap_read_valid   (swap_read_valid),
    .swap_read_bank    (swap_read_bank),
    .swap_read_address (swap_read_address),
    .hold_mode         (hold_mode),
    .pivot_load        (pivot_load),
    .pivot_lane        (pivot_lane),
    .pivot_nonzero     (pivot_nonzero),
    .shift_request     (shift_request),
    .shift_from_spine  (shift_from_spine),
    .shift_push        (shift_push),
    .array_enable      (array_enable),
    .spine_data        (spine_data),
    .b_read_valid      (b_read_valid),
    .b_read_bank       (b_read_bank),
    .b_read_address    (b_read_address),
    .read_data         (read_data),
    .b_data_valid      (b_data_valid),
    .c_data_valid      (c_data_valid),
    .b_bus             (b_bus),
    .c_bus             (c_bus),
    .lane_data         (b_lane_data),
    .lane_tag          (b_lane_tag),
    .drain_data        (drain_in),
    .col_ctrl          (col_ctrl),
    .shift_next        (shift_next),
    .push_next         (push_next)
  );

  lu_writeback u_writeback (
    .clk               (datapath_clk),
    .free_clk          (clk),
    .datapath_enable   (busy),
    .rst               (rst),
    .scan_en            (scan_en),
    .drain_out         (drain_out),
    .shift_next        (shift_next),
    .push_next         (push_next),
    .load_take         (load_take),
    .load_data         (load_data),
    .store_read        (store_read),
    .store_push        (store_push),
    .store_data        (store_data),
    .b_bus             (b_bus),
    .c_bus             (c_bus),
    .write_load        (write_load),
    .write_source      (write_source),
    .write_merge       (write_merge),
    .write_merge_lane  (write_merge_lane),
    .write_merge_index (write_merge_index),
    .hold_load         (hold_load),
    .scaled_valid      (scaled_valid),
    .scaled_data       (scaled_data),
    .scaled_index      (rank_index),
    .spine_data        (spine_data),
    .write_data        (write_data)
  );

  lu_pivot u_pivot (
    .clk              (datapath_clk),
    .free_clk         (clk),
    .datapath_enable  (busy),
    .rst              (rst),
    .scan_en          (scan_en),
    .search_clear     (search_clear),
    .search_valid     (search_valid),
    .search_scale     (search_scale),
    .search_last      (search_last),
    .search_source    (search_source),
    .search_lane      (search_lane),
    .search_address   (search_address),
    .c_bus            (c_bus),
    .write_data       (write_data),
    .done             (search_done),
    .best_address     (best_address),
    .best_zero        (best_zero),
    .pivot_valid      (pivot_valid),
    .pivot_data       (pivot_data),
    .scale_valid      (scale_valid),
    .scale_data       (scale_data),
    .record_valid     (record_valid),
    .record_column    (record_column),
    .read_index       (pivot_read_index),
    .read_pivot       (pivot_read_data)
  );

  lu_recip u_recip (
    .clk          (datapath_clk),
    .rst          (rst),
    .pivot_valid  (pivot_valid),
    .pivot_data   (pivot_data),
    .recip_valid  (),
    .recip_data   (),
    .scale_valid  (scale_valid),
    .scale_data   (scale_data),
    .scaled_valid (scaled_valid),
    .scaled_data  (scaled_data)
  );

  // ==========================================================================
  // Array
  // ==========================================================================

  // Tile r_c holds PE rows 2r and 2r+1 and PE columns 2c and 2c+1

  logic [31:0] a_data_0_1;
  logic [5:0]  a_tag_0_1;
  logic [31:0] a_data_0_2;
  logic [5:0]  a_tag_0_2;
  logic [31:0] a_data_0_3;
  logic [5:0]  a_tag_0_3;
  logic [31:0] a_data_1_1;
  logic [5:0]  a_tag_1_1;
  logic [31:0] a_data_1_2;
  logic [5:0]  a_tag_1_2;
  logic [31:0] a_data_1_3;
  logic [5:0]  a_tag_1_3;
  logic [31:0] a_data_2_1;
  logic [5:0]  a_tag_2_1;
  logic [31:0] a_data_2_2;
  logic [5:0]  a_tag_2_2;
  logic [31:0] a_data_2_3;
  logic [5:0]  a_tag_2_3;
  logic [31:0] a_data_3_1;
  logic [5:0]  a_tag_3_1;
  logic [31:0] a_data_3_2;
  logic [5:0]  a_tag_3_2;
  logic [31:0] a_data_3_3;
  logic [5:0]  a_tag_3_3;
  logic [31:0] b_data_1_0;
  logic [5:0]  b_tag_1_0;
  logic [63:0] d_data_1_0;
  logic [1:0]  chain_1_0;
  logic [31:0] b_data_1_1;
  logic [5:0]  b_tag_1_1;
  logic [63:0] d_data_1_1;
  logic [1:0]  chain_1_1;
  logic [31:0] b_data_1_2;
  logic [5:0]  b_tag_1_2;
  logic [63:0] d_data_1_2;
  logic [1:0]  chain_1_2;
  logic [31:0] b_data_1_3;
  logic [5:0]  b_tag_1_3;
  logic [63:0] d_data_1_3;
  logic [1:0]  chain_1_3;
  logic [31:0] b_data_2_0;
  logic [5:0]  b_tag_2_0;
  logic [63:0] d_data_2_0;
  logic [1:0]  chain_2_0;
  logic [31:0] b_data_2_1;
  logic [5:0]  b_tag_2_1;
  logic [63:0] d_data_2_1;
  logic [1:0]  chain_2_1;
  logic [31:0] b_data_2_2;
  logic [5:0]  b_tag_2_2;
  logic [63:0] d_data_2_2;
  logic [1:0]  chain_2_2;
  logic [31:0] b_data_2_3;
  logic [5:0]  b_tag_2_3;
  logic [63:0] d_data_2_3;
  logic [1:0]  chain_2_3;
  logic [31:0] b_data_3_0;
  logic [5:0]  b_tag_3_0;
  logic [63:0] d_data_3_0;
  logic [1:0]  chain_3_0;
  logic [31:0] b_data_3_1;
  logic [5:0]  b_tag_3_1;
  logic [63:0] d_data_3_1;
  logic [1:0]  chain_3_1;
  logic [31:0] b_data_3_2;
  logic [5:0]  b_tag_3_2;
  logic [63:0] d_data_3_2;
  logic [1:0]  chain_3_2;
  logic [31:0] b_data_3_3;
  logic [5:0]  b_tag_3_3;
  logic [63:0] d_data_3_3;
  logic [1:0]  chain_3_3;
  logic [63:0] d_data_4_0;
  logic [1:0]  chain_4_0;
  logic [63:0] d_data_4_1;
  logic [1:0]  chain_4_1;
  logic [63:0] d_data_4_2;
  logic [1:0]  chain_4_2;
  logic [63:0] d_data_4_3;
  logic [1:0]  chain_4_3;

  lu_tile u_tile_0_0 (
    .clk        (clk),
    .rst        (tile_rst_q[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (chain_1_0),
    .col_ctrl   (col_ctrl[3:0]),
    .a_in_data  (a_lane_data[31:0]),
    .a_in_tag   (a_lane_tag[5:0]),
    .a_out_data (a_data_0_1),
    .a_out_tag  (a_tag_0_1),
    .b_in_data  (b_lane_data[31:0]),
    .b_in_tag   (b_lane_tag[5:0]),
    .b_out_data (b_data_1_0),
    .b_out_tag  (b_tag_1_0),
    .d_in_data  (drain_in[63:0]),
    .d_out_data (d_data_1_0)
  );

  lu_tile u_tile_0_1 (
    .clk        (clk),
    .rst        (tile_rst_q[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (chain_1_1),
    .col_ctrl   (col_ctrl[7:4]),
    .a_in_data  (a_data_0_1),
    .a_in_tag   (a_tag_0_1),
    .a_out_data (a_data_0_2),
    .a_out_tag  (a_tag_0_2),
    .b_in_data  (b_lane_data[63:32]),
    .b_in_tag   (b_lane_tag[11:6]),
    .b_out_data (b_data_1_1),
    .b_out_tag  (b_tag_1_1),
    .d_in_data  (drain_in[127:64]),
    .d_out_data (d_data_1_1)
  );

  lu_tile u_tile_0_2 (
    .clk        (clk),
    .rst        (tile_rst_q[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (chain_1_2),
    .col_ctrl   (col_ctrl[11:8]),
    .a_in_data  (a_data_0_2),
    .a_in_tag   (a_tag_0_2),
    .a_out_data (a_data_0_3),
    .a_out_tag  (a_tag_0_3),
    .b_in_data  (b_lane_data[95:64]),
    .b_in_tag   (b_lane_tag[17:12]),
    .b_out_data (b_data_1_2),
    .b_out_tag  (b_tag_1_2),
    .d_in_data  (drain_in[191:128]),
    .d_out_data (d_data_1_2)
  );

  lu_tile u_tile_0_3 (
    .clk        (clk),
    .rst        (tile_rst_q[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (chain_1_3),
    .col_ctrl   (col_ctrl[15:12]),
    .a_in_data  (a_data_0_3),
    .a_in_tag   (a_tag_0_3),
    .a_out_data (),
    .a_out_tag  (),
    .b_in_data  (b_lane_data[127:96]),
    .b_in_tag   (b_lane_tag[23:18]),
    .b_out_data (b_data_1_3),
    .b_out_tag  (b_tag_1_3),
    .d_in_data  (drain_in[255:192]),
    .d_out_data (d_data_1_3)
  );

  lu_tile u_tile_1_0 (
    .clk        (clk),
    .rst        (tile_rst_q[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_1_0),
    .scan_out   (chain_2_0),
    .col_ctrl   (col_ctrl[19:16]),
    .a_in_data  (a_lane_data[63:32]),
    .a_in_tag   (a_lane_tag[11:6]),
    .a_out_data (a_data_1_1),
    .a_out_tag  (a_tag_1_1),
    .b_in_data  (b_data_1_0),
    .b_in_tag   (b_tag_1_0),
    .b_out_data (b_data_2_0),
    .b_out_tag  (b_tag_2_0),
    .d_in_data  (d_data_1_0),
    .d_out_data (d_data_2_0)
  );

  lu_tile u_tile_1_1 (
    .clk        (clk),
    .rst        (tile_rst_q[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_1_1),
    .scan_out   (chain_2_1),
    .col_ctrl   (col_ctrl[23:20]),
    .a_in_data  (a_data_1_1),
    .a_in_tag   (a_tag_1_1),
    .a_out_data (a_data_1_2),
    .a_out_tag  (a_tag_1_2),
    .b_in_data  (b_data_1_1),
    .b_in_tag   (b_tag_1_1),
    .b_out_data (b_data_2_1),
    .b_out_tag  (b_tag_2_1),
    .d_in_data  (d_data_1_1),
    .d_out_data (d_data_2_1)
  );

  lu_tile u_tile_1_2 (
    .clk        (clk),
    .rst        (tile_rst_q[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_1_2),
    .scan_out   (chain_2_2),
    .col_ctrl   (col_ctrl[27:24]),
    .a_in_data  (a_data_1_2),
    .a_in_tag   (a_tag_1_2),
    .a_out_data (a_data_1_3),
    .a_out_tag  (a_tag_1_3),
    .b_in_data  (b_data_1_2),
    .b_in_tag   (b_tag_1_2),
    .b_out_data (b_data_2_2),
    .b_out_tag  (b_tag_2_2),
    .d_in_data  (d_data_1_2),
    .d_out_data (d_data_2_2)
  );

  lu_tile u_tile_1_3 (
    .clk        (clk),
    .rst        (tile_rst_q[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_1_3),
    .scan_out   (chain_2_3),
    .col_ctrl   (col_ctrl[31:28]),
    .a_in_data  (a_data_1_3),
    .a_in_tag   (a_tag_1_3),
    .a_out_data (),
    .a_out_tag  (),
    .b_in_data  (b_data_1_3),
    .b_in_tag   (b_tag_1_3),
    .b_out_data (b_data_2_3),
    .b_out_tag  (b_tag_2_3),
    .d_in_data  (d_data_1_3),
    .d_out_data (d_data_2_3)
  );

  lu_tile u_tile_2_0 (
    .clk        (clk),
    .rst        (tile_rst_q[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_2_0),
    .scan_out   (chain_3_0),
    .col_ctrl   (col_ctrl[35:32]),
    .a_in_data  (a_lane_data[95:64]),
    .a_in_tag   (a_lane_tag[17:12]),
    .a_out_data (a_data_2_1),
    .a_out_tag  (a_tag_2_1),
    .b_in_data  (b_data_2_0),
    .b_in_tag   (b_tag_2_0),
    .b_out_data (b_data_3_0),
    .b_out_tag  (b_tag_3_0),
    .d_in_data  (d_data_2_0),
    .d_out_data (d_data_3_0)
  );

  lu_tile u_tile_2_1 (
    .clk        (clk),
    .rst        (tile_rst_q[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_2_1),
    .scan_out   (chain_3_1),
    .col_ctrl   (col_ctrl[39:36]),
    .a_in_data  (a_data_2_1),
    .a_in_tag   (a_tag_2_1),
    .a_out_data (a_data_2_2),
    .a_out_tag  (a_tag_2_2),
    .b_in_data  (b_data_2_1),
    .b_in_tag   (b_tag_2_1),
    .b_out_data (b_data_3_1),
    .b_out_tag  (b_tag_3_1),
    .d_in_data  (d_data_2_1),
    .d_out_data (d_data_3_1)
  );

  lu_tile u_tile_2_2 (
    .clk        (clk),
    .rst        (tile_rst_q[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_2_2),
    .scan_out   (chain_3_2),
    .col_ctrl   (col_ctrl[43:40]),
    .a_in_data  (a_data_2_2),
    .a_in_tag   (a_tag_2_2),
    .a_out_data (a_data_2_3),
    .a_out_tag  (a_tag_2_3),
    .b_in_data  (b_data_2_2),
    .b_in_tag   (b_tag_2_2),
    .b_out_data (b_data_3_2),
    .b_out_tag  (b_tag_3_2),
    .d_in_data  (d_data_2_2),
    .d_out_data (d_data_3_2)
  );

  lu_tile u_tile_2_3 (
    .clk        (clk),
    .rst        (tile_rst_q[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_2_3),
    .scan_out   (chain_3_3),
    .col_ctrl   (col_ctrl[47:44]),
    .a_in_data  (a_data_2_3),
    .a_in_tag   (a_tag_2_3),
    .a_out_data (),
    .a_out_tag  (),
    .b_in_data  (b_data_2_3),
    .b_in_tag   (b_tag_2_3),
    .b_out_data (b_data_3_3),
    .b_out_tag  (b_tag_3_3),
    .d_in_data  (d_data_2_3),
    .d_out_data (d_data_3_3)
  );

  lu_tile u_tile_3_0 (
    .clk        (clk),
    .rst        (tile_rst_q[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_3_0),
    .scan_out   (chain_4_0),
    .col_ctrl   (col_ctrl[51:48]),
    .a_in_data  (a_lane_data[127:96]),
    .a_in_tag   (a_lane_tag[23:18]),
    .a_out_data (a_data_3_1),
    .a_out_tag  (a_tag_3_1),
    .b_in_data  (b_data_3_0),
    .b_in_tag   (b_tag_3_0),
    .b_out_data (),
    .b_out_tag  (),
    .d_in_data  (d_data_3_0),
    .d_out_data (d_data_4_0)
  );

  lu_tile u_tile_3_1 (
    .clk        (clk),
    .rst        (tile_rst_q[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_3_1),
    .scan_out   (chain_4_1),
    .col_ctrl   (col_ctrl[55:52]),
    .a_in_data  (a_data_3_1),
    .a_in_tag   (a_tag_3_1),
    .a_out_data (a_data_3_2),
    .a_out_tag  (a_tag_3_2),
    .b_in_data  (b_data_3_1),
    .b_in_tag   (b_tag_3_1),
    .b_out_data (),
    .b_out_tag  (),
    .d_in_data  (d_data_3_1),
    .d_out_data (d_data_4_1)
  );

  lu_tile u_tile_3_2 (
    .clk        (clk),
    .rst        (tile_rst_q[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_3_2),
    .scan_out   (chain_4_2),
    .col_ctrl   (col_ctrl[59:56]),
    .a_in_data  (a_data_3_2),
    .a_in_tag   (a_tag_3_2),
    .a_out_data (a_data_3_3),
    .a_out_tag  (a_tag_3_3),
    .b_in_data  (b_data_3_2),
    .b_in_tag   (b_tag_3_2),
    .b_out_data (),
    .b_out_tag  (),
    .d_in_data  (d_data_3_2),
    .d_out_data (d_data_4_2)
  );

  lu_tile u_tile_3_3 (
    .clk        (clk),
    .rst        (tile_rst_q[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_3_3),
    .scan_out   (chain_4_3),
    .col_ctrl   (col_ctrl[63:60]),
    .a_in_data  (a_data_3_3),
    .a_in_tag   (a_tag_3_3),
    .a_out_data (),
    .a_out_tag  (),
    .b_in_data  (b_data_3_3),
    .b_in_tag   (b_tag_3_3),
    .b_out_data (),
    .b_out_tag  (),
    .d_in_data  (d_data_3_3),
    .d_out_data (d_data_4_3)
  );

  // South edge: drain capture and array scan chains
  assign drain_out[63:0] = d_data_4_0;
  assign drain_out[127:64] = d_data_4_1;
  assign drain_out[191:128] = d_data_4_2;
  assign drain_out[255:192] = d_data_4_3;
  assign scan_out[1:0]     = chain_4_0;
  assign scan_out[3:2]     = chain_4_1;
  assign scan_out[5:4]     = chain_4_2;
  assign scan_out[7:6]     = chain_4_3;

  // Core and ring chains are stitched by the flow
  assign scan_out[10:8] = 3'b000;

endmodule

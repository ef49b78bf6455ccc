// ============================================================================
// lu_rank_gap.sv
// Gap between A steps and rank-one elements
// ============================================================================

// The sequencer drives the A feeder as in lu_engine, on the top's datapath
// gate, and every other input is free.
module lu_rank_gap (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Sequencer
  input  logic          core_request_valid,
  input  logic          core_request_write,
  input  logic [7:0]    core_request_address,
  input  logic [19:0]   core_request_data,
  input  logic          load_valid,
  input  logic          store_credit,
  input  logic          search_done,
  input  logic [7:0]    best_address,
  input  logic          best_zero,
  input  logic [7:0]    pivot_read_data,

  // A feeder
  input  logic [31:0]   scaled_data,
  input  logic [2047:0] read_data,
  input  logic [7:0]    a_data_valid
);

  logic       busy;
  logic       step_valid;
  logic       step_select;
  logic       step_last;
  logic       step_a_operand;
  logic       step_load;
  logic [2:0] step_element;
  logic [2:0] load_bank;
  logic [7:0] load_row;
  logic [7:0] load_row_valid;
  logic       rank_valid;
  logic [2:0] rank_lane;
  logic       rank_select;
  logic       rank_operand;

  lu_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .core_request_valid   (core_request_valid),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_response_valid  (),
    .core_response_error  (),
    .core_response_data   (),
    .busy                 (busy),
    .load_enable          (),
    .load_beats           (),
    .load_valid           (load_valid),
    .load_take            (),
    .store_read           (),
    .store_credit         (store_credit),
    .c_read_valid         (),
    .c_read_bank          (),
    .c_read_address       (),
    .write_valid          (),
    .write_bank           (),
    .write_address        (),
    .step_valid           (step_valid),
    .step_select          (step_select),
    .step_last            (step_last),
    .step_a_operand       (step_a_operand),
    .step_load            (step_load),
    .step_element         (step_element),
    .load_bank            (load_bank),
    .load_row             (load_row),
    .load_row_valid       (load_row_valid),
    .step_b_operand       (),
    .step_b_read          (),
    .step_b_bank          (),
    .step_b_address       (),
    .rank_valid           (rank_valid),
    .rank_lane            (rank_lane),
    .rank_select          (rank_select),
    .rank_operand         (rank_operand),
    .rank_index           (),
    .swap_read_valid      (),
    .swap_read_bank       (),
    .swap_read_address    (),
    .hold_mode            (),
    .pivot_load           (),
    .pivot_lane           (),
    .pivot_nonzero        (),
    .shift_request        (),
    .shift_from_spine     (),
    .shift_push           (),
    .array_enable         (),
    .write_load           (),
    .write_source         (),
    .write_merge          (),
    .write_merge_lane     (),
    .write_merge_index    (),
    .hold_load            (),
    .search_clear         (),
    .search_valid         (),
    .search_scale         (),
    .search_last          (),
    .search_source        (),
    .search_lane          (),
    .search_address       (),
    .search_done          (search_done),
    .best_address         (best_address),
    .best_zero            (best_zero),
    .record_valid         (),
    .record_column        (),
    .pivot_read_index     (),
    .pivot_read_data      (pivot_read_data)
  );

  logic datapath_clk;

  lu_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  lu_feed_a u_feed_a (
    .clk             (datapath_clk),
    .free_clk        (clk),
    .datapath_enable (busy),
    .rst             (rst),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_select     (step_select),
    .step_last       (step_last),
    .step_operand    (step_a_operand),
    .step_load       (step_load),
    .step_element    (step_element),
    .load_bank       (load_bank),
    .load_row        (load_row),
    .load_row_valid  (load_row_valid),
    .rank_valid      (rank_valid),
    .rank_lane       (rank_lane),
    .rank_select     (rank_select),
    .rank_operand    (rank_operand),
    .scaled_data     (scaled_data),
    .a_read_valid    (),
    .a_read_bank     (),
    .a_read_address  (),
    .read_data       (read_data),
    .a_data_valid    (a_data_valid),
    .lane_data       (),
    .lane_tag        ()
  );

  // No rank element while stages 3 to 10 hold a step
  always_comb begin
    assert (!(u_feed_a.rank_valid_q && |u_feed_a.valid_q[10:3]));
  end

endmodule

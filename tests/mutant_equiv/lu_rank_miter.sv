// ============================================================================
// lu_rank_miter.sv
// A lane miter of the sequencer and A feeder
// ============================================================================

// Copy 0 is the RTL and copy 1 the mutant. Both feeders run on the top's
// datapath gate and share every input. A rank element is assumed never to
// follow a step by 2 to 9 cycles, which lu_rank_gap proves for lu_sequencer.
module lu_rank_miter (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          busy,

  // Pass steps and rank-one elements
  input  logic          step_valid,
  input  logic          step_select,
  input  logic          step_last,
  input  logic          step_a_operand,
  input  logic          step_load,
  input  logic [2:0]    step_element,
  input  logic [2:0]    load_bank,
  input  logic [7:0]    load_row,
  input  logic [7:0]    load_row_valid,
  input  logic          rank_valid,
  input  logic [2:0]    rank_lane,
  input  logic          rank_select,
  input  logic          rank_operand,
  input  logic [31:0]   scaled_data,

  // Banks
  input  logic [2047:0] read_data,
  input  logic [7:0]    a_data_valid
);

  localparam int LANES = 8;

  logic datapath_clk;

  lu_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic         a_read_valid   [2];
  logic [2:0]   a_read_bank    [2];
  logic [7:0]   a_read_address [2];
  logic [127:0] lane_data      [2];
  logic [23:0]  lane_tag       [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    if (copy == 0) begin : g_design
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
        .a_read_valid    (a_read_valid[copy]),
        .a_read_bank     (a_read_bank[copy]),
        .a_read_address  (a_read_address[copy]),
        .read_data       (read_data),
        .a_data_valid    (a_data_valid),
        .lane_data       (lane_data[copy]),
        .lane_tag        (lane_tag[copy])
      );
    end else begin : g_mutant
      lu_feed_a_mutant u_feed_a (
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
        .a_read_valid    (a_read_valid[copy]),
        .a_read_bank     (a_read_bank[copy]),
        .a_read_address  (a_read_address[copy]),
        .read_data       (read_data),
        .a_data_valid    (a_data_valid),
        .lane_data       (lane_data[copy]),
        .lane_tag        (lane_tag[copy])
      );
    end
  end

  // Gap proved by lu_rank_gap
  always_comb begin
    assume (!(g_copy[0].g_design.u_feed_a.rank_valid_q && |g_copy[0].g_design.u_feed_a.valid_q[10:3]));
  end

  // Lanes as a PE reads them: valid and last always, select under either,
  // data under valid
  always_comb begin
    assert ({a_read_valid[0], a_read_bank[0], a_read_address[0]}
            == {a_read_valid[1], a_read_bank[1], a_read_address[1]});
    for (int p = 0; p < LANES; p++) begin
      assert (lane_tag[0][3*p] == lane_tag[1][3*p]);
      assert (lane_tag[0][3*p+2] == lane_tag[1][3*p+2]);
      if (lane_tag[0][3*p] || lane_tag[0][3*p+2]) begin
        assert (lane_tag[0][3*p+1] == lane_tag[1][3*p+1]);
      end
      if (lane_tag[0][3*p]) begin
        assert (lane_data[0][16*p +: 16] == lane_data[1][16*p +: 16]);
      end
    end
  end

endmodule

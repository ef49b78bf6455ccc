// ============================================================================
// lu_tile.sv
// Systolic tile of two by two processing elements
// ============================================================================

module lu_tile (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [3:0]  col_ctrl,

  input  logic [31:0] a_in_data,
  input  logic [5:0]  a_in_tag,
  output logic [31:0] a_out_data,
  output logic [5:0]  a_out_tag,

  input  logic [31:0] b_in_data,
  input  logic [5:0]  b_in_tag,
  output logic [31:0] b_out_data,
  output logic [5:0]  b_out_tag,

  input  logic [63:0] d_in_data,
  output logic [63:0] d_out_data
);

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // --------------------------------------------------------------------------
  // Clock gates, one set per PE column
  // --------------------------------------------------------------------------

  // Reset opens every gate so that the tags clear from any state
  logic       pipeline_gate_enable;
  logic       accumulator_gate_enable;
  logic [1:0] drain_gate_enable;

  logic [1:0] pipeline_clk;
  logic [1:0] accumulator_clk;
  logic [1:0] drain_clk;

  logic [1:0] swap_request_0;
  logic [1:0] swap_request_1;

  assign pipeline_gate_enable    = col_ctrl[1] | rst;
  assign accumulator_gate_enable = col_ctrl[2] | rst;

  // A swap writes the drain registers, so it opens the drain gate on its own
  assign drain_gate_enable[0] = col_ctrl[3] | rst | swap_request_0[0] | swap_request_1[0];
  assign drain_gate_enable[1] = col_ctrl[3] | rst | swap_request_0[1] | swap_request_1[1];

  lu_clock_gate u_gate_pipeline_0 (
    .clk         (clk),
    .enable      (pipeline_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk[0])
  );

  lu_clock_gate u_gate_pipeline_1 (
    .clk         (clk),
    .enable      (pipeline_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk[1])
  );

  lu_clock_gate u_gate_accumulator_0 (
    .clk         (clk),
    .enable      (accumulator_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk[0])
  );

  lu_clock_gate u_gate_accumulator_1 (
    .clk         (clk),
    .enable      (accumulator_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk[1])
  );

  lu_clock_gate u_gate_drain_0 (
    .clk         (clk),
    .enable      (drain_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (drain_clk[0])
  );

  lu_clock_gate u_gate_drain_1 (
    .clk         (clk),
    .enable      (drain_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (drain_clk[1])
  );

  // --------------------------------------------------------------------------
  // Processing elements
  // --------------------------------------------------------------------------

  logic [15:0] a_data_0_0;
  logic [2:0]  a_tag_0_0;
  logic [15:0] a_data_1_0;
  logic [2:0]  a_tag_1_0;
  logic [15:0] b_data_0_0;
  logic [2:0]  b_tag_0_0;
  logic [15:0] b_data_0_1;
  logic [2:0]  b_tag_0_1;
  logic [31:0] d_data_0_0;
  logic [31:0] d_data_0_1;

  lu_pe u_pe_0_0 (
    .pipeline_clk      (pipeline_clk[0]),
    .accumulator_clk   (accumulator_clk[0]),
    .drain_clk         (drain_clk[0]),
    .rst               (rst),
    .drain_shift       (col_ctrl[0]),
    .pipeline_enable   (col_ctrl[1]),
    .accumulate_enable (col_ctrl[2]),
    .drain_enable      (col_ctrl[3]),
    .a_in_data         (a_in_data[15:0]),
    .a_in_tag          (a_in_tag[2:0]),
    .a_out_data        (a_data_0_0),
    .a_out_tag         (a_tag_0_0),
    .b_in_data         (b_in_data[15:0]),
    .b_in_tag          (b_in_tag[2:0]),
    .b_out_data        (b_data_0_0),
    .b_out_tag         (b_tag_0_0),
    .d_in_data         (d_in_data[31:0]),
    .d_out_data        (d_data_0_0),
    .swap_request      (swap_request_0[0])
  );

  lu_pe u_pe_0_1 (
    .pipeline_clk      (pipeline_clk[1]),
    .accumulator_clk   (accumulator_clk[1]),
    .drain_clk         (drain_clk[1]),
    .rst               (rst),
    .drain_shift       (col_ctrl[0]),
    .pipeline_enable   (col_ctrl[1]),
    .accumulate_enable (col_ctrl[2]),
    .drain_enable      (col_ctrl[3]),
    .a_in_data         (a_data_0_0),
    .a_in_tag          (a_tag_0_0),
    .a_out_data        (a_out_data[15:0]),
    .a_out_tag         (a_out_tag[2:0]),
    .b_in_data         (b_in_data[31:16]),
    .b_in_tag          (b_in_tag[5:3]),
    .b_out_data        (b_data_0_1),
    .b_out_tag         (b_tag_0_1),
    .d_in_data         (d_in_data[63:32]),
    .d_out_data        (d_data_0_1),
    .swap_request      (swap_request_0[1])
  );

  lu_pe u_pe_1_0 (
    .pipeline_clk      (pipeline_clk[0]),
    .accumulator_clk   (accumulator_clk[0]),
    .drain_clk         (drain_clk[0]),
    .rst               (rst),
    .drain_shift       (col_ctrl[0]),
    .pipeline_enable   (col_ctrl[1]),
    .accumulate_enable (col_ctrl[2]),
    .drain_enable      (col_ctrl[3]),
    .a_in_data         (a_in_data[31:16]),
    .a_in_tag          (a_in_tag[5:3]),
    .a_out_data        (a_data_1_0),
    .a_out_tag         (a_tag_1_0),
    .b_in_data         (b_data_0_0),
    .b_in_tag          (b_tag_0_0),
    .b_out_data        (b_out_data[15:0]),
    .b_out_tag         (b_out_tag[2:0]),
    .d_in_data         (d_data_0_0),
    .d_out_data        (d_out_data[31:0]),
    .swap_request      (swap_request_1[0])
  );

  lu_pe u_pe_1_1 (
    .pipeline_clk      (pipeline_clk[1]),
    .accumulator_clk   (accumulator_clk[1]),
    .drain_clk         (drain_clk[1]),
    .rst               (rst),
    .drain_shift       (col_ctrl[0]),
    .pipeline_enable   (col_ctrl[1]),
    .accumulate_enable (col_ctrl[2]),
    .drain_enable      (col_ctrl[3]),
    .a_in_data         (a_data_1_0),
    .a_in_tag          (a_tag_1_0),
    .a_out_data        (a_out_data[31:16]),
    .a_out_tag         (a_out_tag[5:3]),
    .b_in_data         (b_data_0_1),
    .b_in_tag          (b_tag_0_1),
    .b_out_data        (b_out_data[31:16]),
    .b_out_tag         (b_out_tag[5:3]),
    .d_in_data         (d_data_0_1),
    .d_out_data        (d_out_data[63:32]),
    .swap_request      (swap_request_1[1])
  );

endmodule

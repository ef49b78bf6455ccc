// ============================================================================
// lu_push_miter.sv
// Push flag miter of the B feeder and write-back
// ============================================================================

// Copy 0 is the RTL and copy 1 the mutant. Each copy wires lu_feed_b and
// lu_writeback as lu_engine does, and every other input is free.
module lu_push_miter (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          busy,

  // B feeder
  input  logic          step_valid,
  input  logic          step_select,
  input  logic          step_last,
  input  logic          step_operand,
  input  logic          step_read,
  input  logic [2:0]    step_bank,
  input  logic [7:0]    step_address,
  input  logic          swap_read_valid,
  input  logic [2:0]    swap_read_bank,
  input  logic [7:0]    swap_read_address,
  input  logic          hold_mode,
  input  logic          pivot_load,
  input  logic [2:0]    pivot_lane,
  input  logic          pivot_nonzero,
  input  logic          shift_request,
  input  logic          shift_from_spine,
  input  logic          shift_push,
  input  logic          array_enable,
  input  logic [2047:0] read_data,
  input  logic [7:0]    b_data_valid,
  input  logic [7:0]    c_data_valid,

  // Write-back
  input  logic [255:0]  drain_out,
  input  logic          load_take,
  input  logic [255:0]  load_data,
  input  logic          store_read,
  input  logic          write_load,
  input  logic [1:0]    write_source,
  input  logic          write_merge,
  input  logic [2:0]    write_merge_lane,
  input  logic [3:0]    write_merge_index,
  input  logic          hold_load,
  input  logic          scaled_valid,
  input  logic [31:0]   scaled_data,
  input  logic [3:0]    scaled_index
);

  localparam int WIDTH = 1 + 3 + 8 + 128 + 24 + 256 + 64 + 1 + 1 + 256 + 256 + 256;

  logic [WIDTH-1:0] outputs [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic         b_read_valid;
    logic [2:0]   b_read_bank;
    logic [7:0]   b_read_address;
    logic [255:0] b_bus;
    logic [255:0] c_bus;
    logic [127:0] lane_data;
    logic [23:0]  lane_tag;
    logic [255:0] drain_data;
    logic [63:0]  col_ctrl;
    logic         shift_next;
    logic         push_next;
    logic         store_push;
    logic [255:0] store_data;
    logic [255:0] spine_data;
    logic [255:0] write_data;
    logic         datapath_clk;

    // The write-back runs on the top's datapath gate
    lu_clock_gate u_gate_datapath (
      .clk         (clk),
      .enable      (busy | rst),
      .test_enable (scan_en),
      .gated_clk   (datapath_clk)
    );

    if (copy == 0) begin : g_design
      lu_feed_b u_feed_b (.*);
    end else begin : g_mutant
      lu_feed_b_mutant u_feed_b (.*);
    end

    lu_writeback u_writeback (
      .clk             (datapath_clk),
      .free_clk        (clk),
      .datapath_enable (busy),
      .*
    );

    assign outputs[copy] = {b_read_valid, b_read_bank, b_read_address, lane_data, lane_tag, drain_data, col_ctrl,
                            shift_next, store_push, store_data, spine_data, write_data};
  end

  // Every output in every step of the formal clock, valid or not
  always_comb begin
    assert (outputs[0] == outputs[1]);
  end

endmodule

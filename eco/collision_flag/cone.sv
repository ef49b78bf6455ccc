// ============================================================================
// cone.sv
// Collision flag cone spliced onto spare cells
// ============================================================================

// Every data input is the QN net of a register of the released top, so it
// carries the register's value inverted (suffix _n). rst is the QN of
// u_sync_core_reset.stage_q[1], which is the core reset itself.
module collision_cone (
  input  logic clk,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic rst,

  input  logic response_valid_n,
  input  logic response_error_0_n,
  input  logic response_error_1_n,
  input  logic core_request_write_n,

  input  logic request_address_0_n,
  input  logic request_address_4_n,
  input  logic request_address_6_n,
  input  logic request_write_n,
  input  logic slot_kind_0_n,
  input  logic slot_data_1_n,

  output logic slot_data_1_out_n
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  // response_error_q[2] is constant 0 in the released netlist and has no
  // register there, so error 2 is bit 1 alone.
  logic busy_answer;
  logic accepted_write;
  logic collided_q;

  assign busy_answer    = !response_valid_n && !response_error_1_n && response_error_0_n;
  assign accepted_write = !response_valid_n && response_error_1_n && response_error_0_n && !core_request_write_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      collided_q <= 1'b0;
    end else if (busy_answer) begin
      collided_q <= 1'b1;
    end else if (accepted_write) begin
      collided_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  logic [1:0] stage_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], collided_q};
    end
  end

  // --------------------------------------------------------------------------
  // Ring read
  // --------------------------------------------------------------------------

  logic status_read;

  assign status_read = slot_kind_0_n && !request_address_0_n && request_address_4_n && request_address_6_n
                       && request_write_n;
  assign slot_data_1_out_n = slot_data_1_n && !(status_read && stage_q[1]);

endmodule

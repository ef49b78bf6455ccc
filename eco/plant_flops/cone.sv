// ============================================================================
// cone.sv
// Collision count, a cone with more flops than a spare pair
// ============================================================================

module collision_count (
  input  logic       clk,
  input  logic       rst,
  input  logic       response_valid_n,
  input  logic       response_error_0_n,
  input  logic       response_error_1_n,
  output logic       count_top
);

  logic [9:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (!response_valid_n && !response_error_1_n && response_error_0_n) begin
      count_q <= count_q + 10'd1;
    end
  end

  assign count_top = count_q[9];

endmodule

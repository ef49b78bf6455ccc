// ============================================================================
// gate_lemma.sv
// Nested clock gates against one merged gate
// ============================================================================

module gate_lemma (
  input  logic clk,
  input  logic a_next,
  input  logic b_next,
  input  logic se_next,
  input  logic d_next
);
  logic a, b, se, d;
  logic q_nested, q_single, q_merged, q_enable_nested, q_enable_single;
  logic first_clk, second_clk, single_clk, merged_clk;

  // Enables change just after a rising edge, as from registers
  always_ff @(posedge clk) begin
    a  <= a_next;
    b  <= b_next;
    se <= se_next;
    d  <= d_next;
  end

  ICGx1_ASAP7_75t_L u_first  (.CLK(clk),       .ENA(a),     .SE(se), .GCLK(first_clk));
  ICGx1_ASAP7_75t_L u_second (.CLK(first_clk), .ENA(b),     .SE(se), .GCLK(second_clk));
  ICGx1_ASAP7_75t_L u_merged (.CLK(clk),       .ENA(a & b), .SE(se), .GCLK(merged_clk));
  ICGx1_ASAP7_75t_L u_single (.CLK(clk),       .ENA(b),     .SE(se), .GCLK(single_clk));

  always_ff @(posedge second_clk) q_nested <= d;
  always_ff @(posedge merged_clk) q_merged <= d;
  always_ff @(posedge single_clk) q_single <= d;
  always_ff @(posedge clk) if ((a | se) & (b | se)) q_enable_nested <= d;
  always_ff @(posedge clk) if (b | se) q_enable_single <= d;

  // Equal starting state
  initial assume (!clk);
  initial assume (q_nested == q_merged && q_nested == q_enable_nested && q_single == q_enable_single);

  // Same register contents at every step
  always @* begin
    assert (q_nested == q_merged);
    assert (q_nested == q_enable_nested);
    assert (q_single == q_enable_single);
  end
endmodule

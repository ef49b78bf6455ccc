// ============================================================================
// fakeram7_256x256.sv
// Simulation model of the 256x256 single-port SRAM
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory_q [256];

  // A write returns the word it replaces
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory_q[addr_in];
      if (we_in) begin
        memory_q[addr_in] <= wd_in;
      end
    end
  end

endmodule

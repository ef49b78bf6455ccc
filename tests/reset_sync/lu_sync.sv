// ============================================================================
// lu_sync.sv
// Synchronizer model whose first stage may miss an edge
// ============================================================================

// Replaces rtl/lu_sync.sv in the reset_sync test only. A change at data_in,
// or the release of clear_n, is missed by the first stage on one edge with
// the chance given by +miss_percent (default 50), as a metastable first
// flop that resolves to the old value would do. Every miss is printed.
module lu_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_q;
  logic              missed_q;
  int                miss_percent;

  initial begin
    if (!$value$plusargs("miss_percent=%d", miss_percent))
      miss_percent = 50;
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_q  <= '0;
      missed_q <= 1'b0;
    end else if (data_in != stage_q[0] && !missed_q && $urandom_range(99, 0) < miss_percent) begin
      stage_q  <= {stage_q[STAGES-2:0], stage_q[0]};
      missed_q <= 1'b1;
      $display("SYNC_MISS %m at %0.3f ns", $realtime);
    end else begin
      stage_q  <= {stage_q[STAGES-2:0], data_in};
      missed_q <= 1'b0;
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule

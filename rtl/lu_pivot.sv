// ============================================================================
// lu_pivot.sv
// Pivot search, scale operand and pivot index flops
// ============================================================================

module lu_pivot (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         datapath_enable,
  input  logic         rst,
  input  logic         scan_en,

  // Candidate or scale operand, aligned with its data
  input  logic         search_clear,
  input  logic         search_valid,
  input  logic         search_scale,
  input  logic         search_last,
  input  logic         search_source,
  input  logic [2:0]   search_lane,
  input  logic [7:0]   search_address,
  input  logic [255:0] c_bus,
  input  logic [255:0] write_data,

  // Result
  output logic         done,
  output logic [7:0]   best_address,
  output logic         best_zero,

  // Reciprocal unit
  output logic         pivot_valid,
  output logic [31:0]  pivot_data,
  output logic         scale_valid,
  output logic [31:0]  scale_data,

  // Pivot indices
  input  logic         record_valid,
  input  logic [5:0]   record_column,
  input  logic [5:0]   read_index,
  output logic [7:0]   read_pivot
);

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------

  logic [31:0]  value_q;
  logic [7:0]   address_q;
  logic         search_q;
  logic         scale_q;
  logic         last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_q <= 1'b0;
      scale_q  <= 1'b0;
      last_q   <= 1'b0;
    end else begin
      search_q <= search_valid;
      scale_q  <= search_scale;
      last_q   <= search_last;
    end
  end

  always_ff @(posedge clk) begin
    value_q   <= search_source ? write_data[32*search_lane +: 32] : c_bus[32*search_lane +: 32];
    address_q <= search_address;
  end

  assign scale_valid = scale_q;
  assign scale_data  = value_q;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  // Magnitudes compare with subnormals flushed; ties go to the lower row,
  // because write-back order is not row order.
  logic [30:0] magnitude;
  logic [31:0] best_value_q;
  logic [30:0] best_magnitude_q;
  logic [7:0]  best_address_q;
  logic        best_valid_q;
  logic        better;
  logic        done_q;

  assign magnitude = (value_q[30:23] == 8'd0) ? 31'd0 : value_q[30:0];

  assign better = !best_valid_q
               || (magnitude > best_magnitude_q)
               || ((magnitude == best_magnitude_q) && (address_q < best_address_q));

  always_ff @(posedge clk) begin
    if (rst || search_clear) begin
      best_valid_q <= 1'b0;
    end else if (search_q && better) begin
      best_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_q && better) begin
      best_value_q     <= value_q;
      best_magnitude_q <= magnitude;
      best_address_q   <= address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= last_q;
    end
  end

  assign done         = done_q;
  assign best_address = best_address_q;
  assign best_zero    = (best_magnitude_q == 31'd0);
  assign pivot_valid  = done_q && !best_zero;
  assign pivot_data   = best_value_q;

  // --------------------------------------------------------------------------
  // Pivot indices
  // --------------------------------------------------------------------------

  // Data flops, kept through a core reset; eight entries a clock gate
  logic [7:0] pivots [64];
  logic [7:0] pivot_clk;

  for (genvar g = 0; g < 8; g++) begin : g_pivots
    lu_clock_gate u_gate_pivots (
      .clk         (free_clk),
      .enable      ((record_valid && (record_column[5:3] == 3'(g)) && datapath_enable) || rst),
      .test_enable (scan_en),
      .gated_clk   (pivot_clk[g])
    );

    logic [7:0] entry_q [8];

    always_ff @(posedge pivot_clk[g]) begin
      for (int i = 0; i < 8; i++) begin
        if (record_valid && (record_column[2:0] == 3'(i))) begin
          entry_q[i] <= best_address_q;
        end
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_entry
      assign pivots[8*g+i] = entry_q[i];
    end
  end

  assign read_pivot = pivots[read_index];

endmodule

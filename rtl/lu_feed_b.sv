// ============================================================================
// lu_feed_b.sv
// B operand feeder, C preload and column broadcast
// ============================================================================

module lu_feed_b (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Pass steps
  input  logic          step_valid,
  input  logic          step_select,
  input  logic          step_last,
  input  logic          step_operand,
  input  logic          step_read,
  input  logic [2:0]    step_bank,
  input  logic [7:0]    step_address,

  // Row swap reads share the B bus
  input  logic          swap_read_valid,
  input  logic [2:0]    swap_read_bank,
  input  logic [7:0]    swap_read_address,

  // Pivot row held for the rank-one passes of a leaf
  input  logic          hold_mode,
  input  logic          pivot_load,
  input  logic [2:0]    pivot_lane,
  input  logic          pivot_nonzero,

  // Drain chain
  input  logic          shift_request,
  input  logic          shift_from_spine,
  input  logic          shift_push,
  input  logic          array_enable,
  input  logic [255:0]  spine_data,

  // Banks
  output logic          b_read_valid,
  output logic [2:0]    b_read_bank,
  output logic [7:0]    b_read_address,
  input  logic [2047:0] read_data,
  input  logic [7:0]    b_data_valid,
  input  logic [7:0]    c_data_valid,
  output logic [255:0]  b_bus,
  output logic [255:0]  c_bus,

  // North edge of the array
  output logic [127:0]  lane_data,
  output logic [23:0]   lane_tag,
  output logic [255:0]  drain_data,
  output logic [63:0]   col_ctrl,

  // Drain shift for the write-back, one cycle ahead of the array
  output logic          shift_next,
  output logic          push_next
);

  localparam int LANES = 8;

  // Round to nearest even on the dropped half, subnormals flushed first
  function automatic logic [15:0] to_bf16(input logic [31:0] value);
    logic [31:0] flushed;
    logic        carry;
    flushed = (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
    carry   = (flushed[15:0] > 16'h8000) || ((flushed[15:0] == 16'h8000) && flushed[16]);
    return flushed[31:16] + {15'd0, carry};
  endfunction

  // --------------------------------------------------------------------------
  // Read buses
  // --------------------------------------------------------------------------

  always_comb begin
    b_bus = '0;
    c_bus = '0;
    for (int n = 0; n < 8; n++) begin
      b_bus = b_bus | (read_data[256*n +: 256] & {256{b_data_valid[n]}});
      c_bus = c_bus | (read_data[256*n +: 256] & {256{c_data_valid[n]}});
    end
  end

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  // Stage 1 reads the bank, stage 3 meets the read data
  logic [3:1] valid_s;
  logic       read_1;
  logic [3:1] select_s;
  logic [3:1] last_s;
  logic [3:1] operand_s;
  logic [2:0] bank_1;
  logic [7:0] address_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s <= '0;
      read_1  <= 1'b0;
    end else begin
      valid_s <= {valid_s[2:1], step_valid};
      read_1  <= step_valid && step_read;
    end
  end

  always_ff @(posedge clk) begin
    select_s  <= {select_s[2:1], step_select};
    last_s    <= {last_s[2:1], step_last};
    operand_s <= {operand_s[2:1], step_operand};
    bank_1    <= step_bank;
    address_1 <= step_address;
  end

  assign b_read_valid   = read_1 || swap_read_valid;
  assign b_read_bank    = swap_read_valid ? swap_read_bank : bank_1;
  assign b_read_address = swap_read_valid ? swap_read_address : address_1;

  // --------------------------------------------------------------------------
  // Lane 0 and skew
  // --------------------------------------------------------------------------

  logic [15:0]  head_data_q [LANES];
  logic [2:0]   head_tag_q  [LANES];
  logic [255:0] head_source;

  assign head_source = pivot_load ? c_bus : b_bus;

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      if (pivot_load || !hold_mode) begin
        head_data_q[c] <= to_bf16(head_source[32*c +: 32]);
      end
    end
  end

  // In hold mode every op is a last op on the select of its A operand
  always_ff @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      if (rst) begin
        head_tag_q[c] <= 3'b000;
      end else if (pivot_load) begin
        head_tag_q[c] <= {2'b11, pivot_nonzero && (3'(c) > pivot_lane)};
      end else if (!hold_mode) begin
        head_tag_q[c] <= {valid_s[3] && last_s[3], select_s[3], valid_s[3] && operand_s[3]};
      end
    end
  end

  // Lane c reaches its tile column c cycles after lane 0
  logic [15:0] skew_data_q [LANES][LANES];
  logic [2:0]  skew_tag_q  [LANES][LANES];

  always_ff @(posedge clk) begin
    for (int c = 1; c < LANES; c++) begin
      skew_data_q[c][1] <= head_data_q[c];
      for (int s = 2; s < LANES; s++) begin
        if (s <= c) begin
          skew_data_q[c][s] <= skew_data_q[c][s-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 1; c < LANES; c++) begin
      for (int s = 1; s < LANES; s++) begin
        if (s <= c) begin
          if (rst) begin
            skew_tag_q[c][s] <= 3'b000;
          end else if (s == 1) begin
            skew_tag_q[c][s] <= head_tag_q[c];
          end else begin
            skew_tag_q[c][s] <= skew_tag_q[c][s-1];
          end
        end
      end
    end
  end

  always_comb begin
    lane_data[15:0] = head_data_q[0];
    lane_tag[2:0]   = head_tag_q[0];
    for (int c = 1; c < LANES; c++) begin
      lane_data[16*c +: 16] = skew_data_q[c][c];
      lane_tag[3*c +: 3]    = skew_tag_q[c][c];
    end
  end

  // --------------------------------------------------------------------------
  // C preload and column broadcast
  // --------------------------------------------------------------------------

  // A shift requested in cycle y moves the chain at the end of cycle y+3,
  // when the read data or the spine beat has reached the preload register.
  logic [2:1]   shift_s;
  logic [2:1]   spine_s;
  logic [2:1]   push_s;
  logic [255:0] preload_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_s <= '0;
      push_s  <= '0;
    end else begin
      shift_s <= {shift_s[1], shift_request};
      push_s  <= {push_s[1], shift_request && shift_push};
    end
  end

  logic preload_clk;

  lu_clock_gate u_gate_preload (
    .clk         (clk),
    .enable      (shift_s[2] || rst),
    .test_enable (scan_en),
    .gated_clk   (preload_clk)
  );

  always_ff @(posedge clk) begin
    spine_s <= {spine_s[1], shift_from_spine};
  end

  always_ff @(posedge preload_clk) begin
    preload_q <= spine_s[2] ? spine_data : c_bus;
  end

  assign drain_data = preload_q;
  assign shift_next = shift_s[2];
  assign push_next  = push_s[2];

  // --------------------------------------------------------------------------
  // Column broadcast
  // --------------------------------------------------------------------------

  // Every tile has its own shift and enable registers, placed at its col_ctrl
  // pins, because one register cannot reach the far tiles within the tile's
  // input budget. They are kept so that synthesis does not merge the copies.
  for (genvar t = 0; t < 16; t++) begin : g_tile
    logic shift_q;
    logic enable_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        shift_q <= 1'b0;
      end else begin
        shift_q <= shift_s[2];
      end
    end

    // Enables are forced on in reset so that the tiles clear their tags
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b1;
      end else begin
        enable_q <= array_enable;
      end
    end

    assign col_ctrl[4*t +: 4] = {enable_q, enable_q, enable_q, shift_q};
  end

endmodule

// ============================================================================
// lu_writeback.sv
// Drain capture, spine, store path and bank write data
// ============================================================================

module lu_writeback (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         datapath_enable,
  input  logic         rst,
  input  logic         scan_en,

  // South edge of the array
  input  logic [255:0] drain_out,
  input  logic         shift_next,
  input  logic         push_next,

  // Streams
  input  logic         load_take,
  input  logic [255:0] load_data,
  input  logic         store_read,
  output logic         store_push,
  output logic [255:0] store_data,

  // Read buses
  input  logic [255:0] b_bus,
  input  logic [255:0] c_bus,

  // Write data control
  input  logic         write_load,
  input  logic [1:0]   write_source,
  input  logic         write_merge,
  input  logic [2:0]   write_merge_lane,
  input  logic [3:0]   write_merge_index,
  input  logic         hold_load,

  // Scaled column of the current rank-one pair
  input  logic         scaled_valid,
  input  logic [31:0]  scaled_data,
  input  logic [3:0]   scaled_index,

  output logic [255:0] spine_data,
  output logic [255:0] write_data
);

  localparam logic [1:0] SOURCE_SPINE = 2'd0;
  localparam logic [1:0] SOURCE_C_BUS = 2'd1;

  // --------------------------------------------------------------------------
  // Drain capture and store path
  // --------------------------------------------------------------------------

  // The drain shift is registered here, in the south band, beside the
  // capture register that it steers. It equals the tiles' copies of the
  // broadcast, so it is kept apart from them.
  logic shift_flag;
  logic push_flag;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_flag <= 1'b0;
      push_flag  <= 1'b0;
    end else begin
      shift_flag <= shift_next;
      push_flag  <= push_next;
    end
  end

  // Store beats come down the column broadcast into the capture register
  logic [3:1]   store_s;
  logic [255:0] store_north_q;
  logic [255:0] capture_q;
  logic         push_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_s <= '0;
      push_q  <= 1'b0;
    end else begin
      store_s <= {store_s[2:1], store_read};
      push_q  <= (shift_flag && push_flag) || store_s[3];
    end
  end

  logic store_clk;
  logic capture_clk;

  lu_clock_gate u_gate_store (
    .clk         (free_clk),
    .enable      ((store_s[2] && datapath_enable) || rst),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  lu_clock_gate u_gate_capture (
    .clk         (free_clk),
    .enable      (((shift_flag || store_s[3]) && datapath_enable) || rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge store_clk) begin
    store_north_q <= c_bus;
  end

  always_ff @(posedge capture_clk) begin
    capture_q <= shift_flag ? drain_out : store_north_q;
  end

  assign store_push = push_q;
  assign store_data = capture_q;

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------

  // Results go north to the banks, load beats north to the banks or the preload
  logic [255:0] spine_south_q;
  logic [255:0] spine_north_q;

  always_ff @(posedge clk) begin
    spine_south_q <= load_take ? load_data : capture_q;
    spine_north_q <= spine_south_q;
  end

  assign spine_data = spine_north_q;

  // --------------------------------------------------------------------------
  // Scaled column
  // --------------------------------------------------------------------------

  // Sixteen entries, one clock gate each
  logic [31:0] scaled [16];
  logic [15:0] scaled_clk;

  for (genvar i = 0; i < 16; i++) begin : g_scaled
    lu_clock_gate u_gate_scaled (
      .clk         (free_clk),
      .enable      ((scaled_valid && (scaled_index == 4'(i)) && datapath_enable) || rst),
      .test_enable (scan_en),
      .gated_clk   (scaled_clk[i])
    );

    logic [31:0] entry_q;

    always_ff @(posedge scaled_clk[i]) begin
      entry_q <= scaled_data;
    end

    assign scaled[i] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Swap holding register and write data
  // --------------------------------------------------------------------------

  logic [255:0] hold_q;
  logic [255:0] write_q;
  logic [255:0] source;

  logic hold_clk;
  logic write_clk;

  lu_clock_gate u_gate_hold (
    .clk         (free_clk),
    .enable      ((hold_load && datapath_enable) || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  lu_clock_gate u_gate_write (
    .clk         (free_clk),
    .enable      ((write_load && datapath_enable) || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= b_bus;
  end

  logic [31:0] merge_value;

  assign merge_value = scaled[write_merge_index];

  // The merge lane is decoded against constants. A part-select at a variable
  // offset on the left is lowered by synthesis to a shift with a negative
  // offset, which the simulators do not all evaluate alike.
  always_comb begin
    if (write_source == SOURCE_SPINE) begin
      source = spine_north_q;
    end else if (write_source == SOURCE_C_BUS) begin
      source = c_bus;
    end else begin
      source = hold_q;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (write_merge && (write_merge_lane == 3'(lane))) begin
        source[32*lane +: 32] = merge_value;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    write_q <= source;
  end

  assign write_data = write_q;

endmodule

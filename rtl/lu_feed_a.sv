// ============================================================================
// lu_feed_a.sv
// A operand feeder with lane buffers and skew
// ============================================================================

module lu_feed_a (
  input  logic          clk,
  input  logic          free_clk,
  input  logic          datapath_enable,
  input  logic          rst,
  input  logic          scan_en,

  // Pass steps
  input  logic          step_valid,
  input  logic          step_select,
  input  logic          step_last,
  input  logic          step_operand,
  input  logic          step_load,
  input  logic [2:0]    step_element,
  input  logic [2:0]    load_bank,
  input  logic [7:0]    load_row,
  input  logic [7:0]    load_row_valid,

  // Rank-one elements from the scale unit
  input  logic          rank_valid,
  input  logic [2:0]    rank_lane,
  input  logic          rank_select,
  input  logic          rank_operand,
  input  logic [31:0]   scaled_data,

  // Banks
  output logic          a_read_valid,
  output logic [2:0]    a_read_bank,
  output logic [7:0]    a_read_address,
  input  logic [2047:0] read_data,
  input  logic [7:0]    a_data_valid,

  // West edge of the array
  output logic [127:0]  lane_data,
  output logic [23:0]   lane_tag
);

  localparam int LANES  = 8;
  localparam int STAGES = 11;

  // Round to nearest even on the dropped half, subnormals flushed first
  function automatic logic [15:0] to_bf16(input logic [31:0] value);
    logic [31:0] flushed;
    logic        carry;
    flushed = (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
    carry   = (flushed[15:0] > 16'h8000) || ((flushed[15:0] == 16'h8000) && flushed[16]);
    return flushed[31:16] + {15'd0, carry};
  endfunction

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  // Stage s acts s cycles after the sequencer: lane p reads its word in
  // stage p, converts it in stage p+2, and loads its buffer and drives its
  // lane in stage p+3.
  logic [STAGES-1:0]      valid_s;
  logic [STAGES-1:0]      select_s;
  logic [STAGES-1:0]      last_s;
  logic [STAGES-1:0]      operand_s;
  logic [STAGES-1:0]      load_s;
  logic [STAGES-1:0][2:0] element_s;
  logic [STAGES-1:1]      valid_q;
  logic [STAGES-1:1]      select_q;
  logic [STAGES-1:1]      last_q;
  logic [STAGES-1:1]      operand_q;
  logic [STAGES-1:1]      load_q;
  logic [STAGES-1:1][2:0] element_q;

  always_comb begin
    valid_s   = {valid_q, step_valid};
    select_s  = {select_q, step_select};
    last_s    = {last_q, step_last};
    operand_s = {operand_q, step_operand};
    load_s    = {load_q, step_valid && step_load};
    element_s = {element_q, step_element};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      load_q  <= '0;
    end else begin
      valid_q <= valid_s[STAGES-2:0];
      load_q  <= load_s[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    select_q  <= select_s[STAGES-2:0];
    last_q    <= last_s[STAGES-2:0];
    operand_q <= operand_s[STAGES-2:0];
    element_q <= element_s[STAGES-2:0];
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  // Loads are at least eight cycles apart, so one lane reads at a time
  always_comb begin
    a_read_valid   = 1'b0;
    a_read_address = load_row;
    for (int p = 0; p < LANES; p++) begin
      if (load_s[p]) begin
        a_read_valid   = 1'b1;
        a_read_address = load_row + 8'(LANES - 1 - p);
      end
    end
  end

  assign a_read_bank = load_bank;

  // --------------------------------------------------------------------------
  // Read bus and conversion
  // --------------------------------------------------------------------------

  logic [255:0] a_bus;
  logic [127:0] a_converted;

  always_comb begin
    a_bus = '0;
    for (int n = 0; n < 8; n++) begin
      a_bus = a_bus | (read_data[256*n +: 256] & {256{a_data_valid[n]}});
    end
  end

  // The feeder sends -bf16(l). The converted word is registered once ahead
  // of the lane buffers, because the read, the rounding and the spread to
  // eight buffers along the west strip do not fit one cycle together.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      a_converted[16*c +: 16] = to_bf16(a_bus[32*c +: 32]) ^ 16'h8000;
    end
  end

  logic [127:0] converted_q;
  logic         converted_clk;

  lu_clock_gate u_gate_converted (
    .clk         (free_clk),
    .enable      (((|a_data_valid) && datapath_enable) || rst),
    .test_enable (scan_en),
    .gated_clk   (converted_clk)
  );

  always_ff @(posedge converted_clk) begin
    converted_q <= a_converted;
  end

  // --------------------------------------------------------------------------
  // Lane buffers
  // --------------------------------------------------------------------------

  // A buffer is written once a word, so each lane has its own clock gate
  logic [127:0]     buffer [LANES];
  logic [LANES-1:0] row_valid;
  logic [LANES-1:0] pending_valid_q;
  logic [LANES-1:0] buffer_clk;

  for (genvar p = 0; p < LANES; p++) begin : g_buffer
    lu_clock_gate u_gate_buffer (
      .clk         (free_clk),
      .enable      ((load_s[p+3] && datapath_enable) || rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[p])
    );

    logic [127:0] word_q;
    logic         word_valid_q;

    always_ff @(posedge buffer_clk[p]) begin
      word_q       <= converted_q;
      word_valid_q <= pending_valid_q[p];
    end

    assign buffer[p]    = word_q;
    assign row_valid[p] = load_s[p+3] ? pending_valid_q[p] : word_valid_q;
  end

  // The first element of a word bypasses the buffer that it is loading.
  // Only one lane loads at a time, so the lanes share one element select.
  logic [2:0]  bypass_element;
  logic [15:0] bypass_data;

  always_comb begin
    bypass_element = 3'd0;
    for (int p = 0; p < LANES; p++) begin
      if (load_s[p+3]) begin
        bypass_element = element_s[p+3];
      end
    end
  end

  assign bypass_data = converted_q[16*bypass_element +: 16];

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (load_s[p]) begin
        pending_valid_q[p] <= load_row_valid[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rank-one path
  // --------------------------------------------------------------------------

  logic        rank_valid_q;
  logic [2:0]  rank_lane_q;
  logic        rank_select_q;
  logic        rank_operand_q;
  logic [15:0] rank_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid_q <= 1'b0;
    end else begin
      rank_valid_q <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_lane_q    <= rank_lane;
    rank_select_q  <= rank_select;
    rank_operand_q <= rank_operand;
    rank_data_q    <= to_bf16(scaled_data) ^ 16'h8000;
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  // One register per PE row, placed in the west strip beside the tile pins
  logic [15:0] lane_data_q  [LANES];
  logic [2:0]  lane_tag_q   [LANES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (rank_valid_q && (rank_lane_q == 3'(p))) begin
        lane_data_q[p]   <= rank_data_q;
        lane_tag_q[p][1] <= rank_select_q;
      end else begin
        lane_data_q[p]   <= load_s[p+3] ? bypass_data : buffer[p][16*element_s[p+3] +: 16];
        lane_tag_q[p][1] <= select_s[p+3];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (rst) begin
        lane_tag_q[p][0] <= 1'b0;
        lane_tag_q[p][2] <= 1'b0;
      end else if (rank_valid_q && (rank_lane_q == 3'(p))) begin
        lane_tag_q[p][0] <= rank_operand_q;
        lane_tag_q[p][2] <= 1'b1;
      end else begin
        lane_tag_q[p][0] <= valid_s[p+3] && operand_s[p+3] && row_valid[p];
        lane_tag_q[p][2] <= valid_s[p+3] && last_s[p+3];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_data[16*p +: 16] = lane_data_q[p];
      lane_tag[3*p +: 3]    = lane_tag_q[p];
    end
  end

endmodule

// ============================================================================
// lu_operand_miter.sv
// A operand miter of two tiles
// ============================================================================

// Both copies are the RTL tile and share every input except the A lanes.
// Each copy takes its own A data and select bits, which agree with the
// other copy's wherever a PE reads them.
module lu_operand_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  input  logic [3:0]  col_ctrl,

  input  logic [31:0] a_in_data_0,
  input  logic [5:0]  a_in_tag_0,
  input  logic [31:0] a_in_data_1,
  input  logic [5:0]  a_in_tag_1,

  input  logic [31:0] b_in_data,
  input  logic [5:0]  b_in_tag,
  input  logic [63:0] d_in_data
);

  localparam int ROWS = 2;
  localparam int PES  = 4;

  logic [31:0] a_in_data  [2];
  logic [5:0]  a_in_tag   [2];
  logic [1:0]  scan_out   [2];
  logic [31:0] a_out_data [2];
  logic [5:0]  a_out_tag  [2];
  logic [31:0] b_out_data [2];
  logic [5:0]  b_out_tag  [2];
  logic [63:0] d_out_data [2];

  assign a_in_data[0] = a_in_data_0;
  assign a_in_data[1] = a_in_data_1;
  assign a_in_tag[0]  = a_in_tag_0;
  assign a_in_tag[1]  = a_in_tag_1;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    lu_tile u_tile (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out[copy]),
      .col_ctrl   (col_ctrl),
      .a_in_data  (a_in_data[copy]),
      .a_in_tag   (a_in_tag[copy]),
      .a_out_data (a_out_data[copy]),
      .a_out_tag  (a_out_tag[copy]),
      .b_in_data  (b_in_data),
      .b_in_tag   (b_in_tag),
      .b_out_data (b_out_data[copy]),
      .b_out_tag  (b_out_tag[copy]),
      .d_in_data  (d_in_data),
      .d_out_data (d_out_data[copy])
    );

    // PE registers
    logic [2:0]   a_tag    [PES];
    logic [15:0]  a_data   [PES];
    logic [2:0]   mul_tag  [PES];
    logic [24:0]  mul_data [PES];
    logic [2:0]   add_tag  [PES];
    logic [42:0]  add_data [PES];
    logic [148:0] state    [PES];

    assign a_tag[0]    = u_tile.u_pe_0_0.a_tag_q;
    assign a_data[0]   = u_tile.u_pe_0_0.a_data_q;
    assign mul_tag[0]  = {u_tile.u_pe_0_0.mul_last_q, u_tile.u_pe_0_0.mul_select_q,
                          u_tile.u_pe_0_0.mul_valid_q};
    assign mul_data[0] = {u_tile.u_pe_0_0.mul_sign_q, u_tile.u_pe_0_0.mul_exponent_q,
                          u_tile.u_pe_0_0.mul_significand_q};
    assign add_tag[0]  = {u_tile.u_pe_0_0.add_last_q, u_tile.u_pe_0_0.add_select_q,
                          u_tile.u_pe_0_0.add_valid_q};
    assign add_data[0] = {u_tile.u_pe_0_0.add_sum_q, u_tile.u_pe_0_0.add_shift_q,
                          u_tile.u_pe_0_0.add_exponent_q, u_tile.u_pe_0_0.add_sign_q,
                          u_tile.u_pe_0_0.add_zero_q};
    assign state[0]    = {u_tile.u_pe_0_0.b_data_q, u_tile.u_pe_0_0.b_tag_q, u_tile.u_pe_0_0.acc0_q,
                          u_tile.u_pe_0_0.acc1_q, u_tile.u_pe_0_0.acc0_zero_q, u_tile.u_pe_0_0.acc1_zero_q,
                          u_tile.u_pe_0_0.drain0_q, u_tile.u_pe_0_0.drain1_q};

    assign a_tag[1]    = u_tile.u_pe_0_1.a_tag_q;
    assign a_data[1]   = u_tile.u_pe_0_1.a_data_q;
    assign mul_tag[1]  = {u_tile.u_pe_0_1.mul_last_q, u_tile.u_pe_0_1.mul_select_q,
                          u_tile.u_pe_0_1.mul_valid_q};
    assign mul_data[1] = {u_tile.u_pe_0_1.mul_sign_q, u_tile.u_pe_0_1.mul_exponent_q,
                          u_tile.u_pe_0_1.mul_significand_q};
    assign add_tag[1]  = {u_tile.u_pe_0_1.add_last_q, u_tile.u_pe_0_1.add_select_q,
                          u_tile.u_pe_0_1.add_valid_q};
    assign add_data[1] = {u_tile.u_pe_0_1.add_sum_q, u_tile.u_pe_0_1.add_shift_q,
                          u_tile.u_pe_0_1.add_exponent_q, u_tile.u_pe_0_1.add_sign_q,
                          u_tile.u_pe_0_1.add_zero_q};
    assign state[1]    = {u_tile.u_pe_0_1.b_data_q, u_tile.u_pe_0_1.b_tag_q, u_tile.u_pe_0_1.acc0_q,
                          u_tile.u_pe_0_1.acc1_q, u_tile.u_pe_0_1.acc0_zero_q, u_tile.u_pe_0_1.acc1_zero_q,
                          u_tile.u_pe_0_1.drain0_q, u_tile.u_pe_0_1.drain1_q};

    assign a_tag[2]    = u_tile.u_pe_1_0.a_tag_q;
    assign a_data[2]   = u_tile.u_pe_1_0.a_data_q;
    assign mul_tag[2]  = {u_tile.u_pe_1_0.mul_last_q, u_tile.u_pe_1_0.mul_select_q,
                          u_tile.u_pe_1_0.mul_valid_q};
    assign mul_data[2] = {u_tile.u_pe_1_0.mul_sign_q, u_tile.u_pe_1_0.mul_exponent_q,
                          u_tile.u_pe_1_0.mul_significand_q};
    assign add_tag[2]  = {u_tile.u_pe_1_0.add_last_q, u_tile.u_pe_1_0.add_select_q,
                          u_tile.u_pe_1_0.add_valid_q};
    assign add_data[2] = {u_tile.u_pe_1_0.add_sum_q, u_tile.u_pe_1_0.add_shift_q,
                          u_tile.u_pe_1_0.add_exponent_q, u_tile.u_pe_1_0.add_sign_q,
                          u_tile.u_pe_1_0.add_zero_q};
    assign state[2]    = {u_tile.u_pe_1_0.b_data_q, u_tile.u_pe_1_0.b_tag_q, u_tile.u_pe_1_0.acc0_q,
                          u_tile.u_pe_1_0.acc1_q, u_tile.u_pe_1_0.acc0_zero_q, u_tile.u_pe_1_0.acc1_zero_q,
                          u_tile.u_pe_1_0.drain0_q, u_tile.u_pe_1_0.drain1_q};

    assign a_tag[3]    = u_tile.u_pe_1_1.a_tag_q;
    assign a_data[3]   = u_tile.u_pe_1_1.a_data_q;
    assign mul_tag[3]  = {u_tile.u_pe_1_1.mul_last_q, u_tile.u_pe_1_1.mul_select_q,
                          u_tile.u_pe_1_1.mul_valid_q};
    assign mul_data[3] = {u_tile.u_pe_1_1.mul_sign_q, u_tile.u_pe_1_1.mul_exponent_q,
                          u_tile.u_pe_1_1.mul_significand_q};
    assign add_tag[3]  = {u_tile.u_pe_1_1.add_last_q, u_tile.u_pe_1_1.add_select_q,
                          u_tile.u_pe_1_1.add_valid_q};
    assign add_data[3] = {u_tile.u_pe_1_1.add_sum_q, u_tile.u_pe_1_1.add_shift_q,
                          u_tile.u_pe_1_1.add_exponent_q, u_tile.u_pe_1_1.add_sign_q,
                          u_tile.u_pe_1_1.add_zero_q};
    assign state[3]    = {u_tile.u_pe_1_1.b_data_q, u_tile.u_pe_1_1.b_tag_q, u_tile.u_pe_1_1.acc0_q,
                          u_tile.u_pe_1_1.acc1_q, u_tile.u_pe_1_1.acc0_zero_q, u_tile.u_pe_1_1.acc1_zero_q,
                          u_tile.u_pe_1_1.drain0_q, u_tile.u_pe_1_1.drain1_q};
  end

  // West lanes agree where a PE reads them
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      assume (a_in_tag[0][3*r] == a_in_tag[1][3*r]);
      assume (a_in_tag[0][3*r+2] == a_in_tag[1][3*r+2]);
      if (a_in_tag[0][3*r] || a_in_tag[0][3*r+2]) begin
        assume (a_in_tag[0][3*r+1] == a_in_tag[1][3*r+1]);
      end
      if (a_in_tag[0][3*r]) begin
        assume (a_in_data[0][16*r +: 16] == a_in_data[1][16*r +: 16]);
      end
    end
  end

  // East lanes agree in the same way, and every other output always
  always_comb begin
    assert ({scan_out[0], b_out_data[0], b_out_tag[0], d_out_data[0]}
            == {scan_out[1], b_out_data[1], b_out_tag[1], d_out_data[1]});
    for (int r = 0; r < ROWS; r++) begin
      assert (a_out_tag[0][3*r] == a_out_tag[1][3*r]);
      assert (a_out_tag[0][3*r+2] == a_out_tag[1][3*r+2]);
      if (a_out_tag[0][3*r] || a_out_tag[0][3*r+2]) begin
        assert (a_out_tag[0][3*r+1] == a_out_tag[1][3*r+1]);
      end
      if (a_out_tag[0][3*r]) begin
        assert (a_out_data[0][16*r +: 16] == a_out_data[1][16*r +: 16]);
      end
    end
  end

  // PE registers in the same relation, so that the proof closes
  for (genvar pe = 0; pe < PES; pe++) begin : g_pe
    lu_operand_pe u_check (
      .a_tag_0    (g_copy[0].a_tag[pe]),
      .a_data_0   (g_copy[0].a_data[pe]),
      .mul_tag_0  (g_copy[0].mul_tag[pe]),
      .mul_data_0 (g_copy[0].mul_data[pe]),
      .add_tag_0  (g_copy[0].add_tag[pe]),
      .add_data_0 (g_copy[0].add_data[pe]),
      .state_0    (g_copy[0].state[pe]),
      .a_tag_1    (g_copy[1].a_tag[pe]),
      .a_data_1   (g_copy[1].a_data[pe]),
      .mul_tag_1  (g_copy[1].mul_tag[pe]),
      .mul_data_1 (g_copy[1].mul_data[pe]),
      .add_tag_1  (g_copy[1].add_tag[pe]),
      .add_data_1 (g_copy[1].add_data[pe]),
      .state_1    (g_copy[1].state[pe])
    );
  end

endmodule

module lu_operand_pe (
  input  logic [2:0]   a_tag_0,
  input  logic [15:0]  a_data_0,
  input  logic [2:0]   mul_tag_0,
  input  logic [24:0]  mul_data_0,
  input  logic [2:0]   add_tag_0,
  input  logic [42:0]  add_data_0,
  input  logic [148:0] state_0,
  input  logic [2:0]   a_tag_1,
  input  logic [15:0]  a_data_1,
  input  logic [2:0]   mul_tag_1,
  input  logic [24:0]  mul_data_1,
  input  logic [2:0]   add_tag_1,
  input  logic [42:0]  add_data_1,
  input  logic [148:0] state_1
);

  // Valid and last agree, select under either, data under valid
  always_comb begin
    assert ({a_tag_0[2], a_tag_0[0]} == {a_tag_1[2], a_tag_1[0]});
    assert ({mul_tag_0[2], mul_tag_0[0]} == {mul_tag_1[2], mul_tag_1[0]});
    assert ({add_tag_0[2], add_tag_0[0]} == {add_tag_1[2], add_tag_1[0]});
    if (a_tag_0[2] || a_tag_0[0]) begin
      assert (a_tag_0[1] == a_tag_1[1]);
    end
    if (mul_tag_0[2] || mul_tag_0[0]) begin
      assert (mul_tag_0[1] == mul_tag_1[1]);
    end
    if (add_tag_0[2] || add_tag_0[0]) begin
      assert (add_tag_0[1] == add_tag_1[1]);
    end
    if (a_tag_0[0]) begin
      assert (a_data_0 == a_data_1);
    end
    if (mul_tag_0[0]) begin
      assert (mul_data_0 == mul_data_1);
    end
    if (add_tag_0[0]) begin
      assert (add_data_0 == add_data_1);
    end
    assert (state_0 == state_1);
  end

endmodule

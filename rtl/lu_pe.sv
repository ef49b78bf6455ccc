// ============================================================================
// lu_pe.sv
// BF16 multiply, FP32 accumulate processing element
// ============================================================================

module lu_pe (
  input  logic        pipeline_clk,
  input  logic        accumulator_clk,
  input  logic        drain_clk,
  input  logic        rst,

  input  logic        drain_shift,
  input  logic        pipeline_enable,
  input  logic        accumulate_enable,
  input  logic        drain_enable,

  input  logic [15:0] a_in_data,
  input  logic [2:0]  a_in_tag,
  output logic [15:0] a_out_data,
  output logic [2:0]  a_out_tag,

  input  logic [15:0] b_in_data,
  input  logic [2:0]  b_in_tag,
  output logic [15:0] b_out_data,
  output logic [2:0]  b_out_tag,

  input  logic [31:0] d_in_data,
  output logic [31:0] d_out_data,

  output logic        swap_request
);

  localparam int VALID  = 0;
  localparam int SELECT = 1;
  localparam int LAST   = 2;

  // --------------------------------------------------------------------------
  // Stage 0: operand registers
  // --------------------------------------------------------------------------

  logic [15:0] a_data_q;
  logic [2:0]  a_tag_q;
  logic [15:0] b_data_q;
  logic [2:0]  b_tag_q;

  always_ff @(posedge pipeline_clk) begin
    a_data_q        <= a_in_data;
    b_data_q        <= b_in_data;
    a_tag_q[SELECT] <= a_in_tag[SELECT];
    b_tag_q[SELECT] <= b_in_tag[SELECT];
    if (rst) begin
      a_tag_q[VALID] <= 1'b0;
      a_tag_q[LAST]  <= 1'b0;
      b_tag_q[VALID] <= 1'b0;
      b_tag_q[LAST]  <= 1'b0;
    end else begin
      a_tag_q[VALID] <= a_in_tag[VALID];
      a_tag_q[LAST]  <= a_in_tag[LAST];
      b_tag_q[VALID] <= b_in_tag[VALID];
      b_tag_q[LAST]  <= b_in_tag[LAST];
    end
  end

  assign a_out_data = a_data_q;
  assign a_out_tag  = a_tag_q;
  assign b_out_data = b_data_q;
  assign b_out_tag  = b_tag_q;

  // --------------------------------------------------------------------------
  // Stage 1: exact BF16 product
  // --------------------------------------------------------------------------

  logic        op_valid;
  logic        op_select;
  logic        op_last;
  logic        a_zero;
  logic        b_zero;
  logic [15:0] product_raw;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_high;
  logic        tiny_low;
  logic        tiny_high;
  logic        product_zero;
  logic [7:0]  product_exponent;
  logic [15:0] product_significand;

  assign op_valid  = a_tag_q[VALID] & b_tag_q[VALID];
  assign op_select = a_tag_q[SELECT] & b_tag_q[SELECT];
  assign op_last   = a_tag_q[LAST] & b_tag_q[LAST];

  assign a_zero = a_data_q[14:7] == 8'd0;
  assign b_zero = b_data_q[14:7] == 8'd0;

  // Significand product lies in [1, 4) with 14 fraction bits
  assign product_raw = {1'b1, a_data_q[6:0]} * {1'b1, b_data_q[6:0]};

  // Both biased exponents are formed beside the multiplier, and the
  // product's top bit then picks one, so the exponent adds no delay
  assign exponent_low  = {2'b00, a_data_q[14:7]} + {2'b00, b_data_q[14:7]} - 10'd127;
  assign exponent_high = {2'b00, a_data_q[14:7]} + {2'b00, b_data_q[14:7]} - 10'd126;

  // Products below 2^-126 flush to zero
  assign tiny_low  = exponent_low[9] | (exponent_low == 10'd0);
  assign tiny_high = exponent_high[9] | (exponent_high == 10'd0);

  assign product_zero        = a_zero | b_zero | (product_raw[15] ? tiny_high : tiny_low);
  assign product_exponent    = product_raw[15] ? exponent_high[7:0] : exponent_low[7:0];
  assign product_significand = product_raw[15] ? product_raw : {product_raw[14:0], 1'b0};

  logic        mul_sign_q;
  logic [7:0]  mul_exponent_q;
  logic [15:0] mul_significand_q;
  logic        mul_valid_q;
  logic        mul_select_q;
  logic        mul_last_q;

  always_ff @(posedge pipeline_clk) begin
    mul_sign_q        <= a_data_q[15] ^ b_data_q[15];
    mul_exponent_q    <= product_zero ? 8'd0 : product_exponent;
    mul_significand_q <= product_zero ? 16'd0 : product_significand;
    mul_select_q      <= op_select;
    if (rst) begin
      mul_valid_q <= 1'b0;
      mul_last_q  <= 1'b0;
    end else begin
      mul_valid_q <= op_valid;
      mul_last_q  <= op_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: compare, align, add, anticipate leading zeros
  // --------------------------------------------------------------------------

  // Sums use a 28-bit window: carry, 24-bit significand, guard, round, sticky

  logic [31:0] acc0_q;
  logic [31:0] acc1_q;
  logic        acc0_zero_q;
  logic        acc1_zero_q;

  // Zero and subnormal accumulators read as zero. The flag is kept beside
  // each accumulator to take the exponent test out of this stage.
  logic [23:0] acc0_significand;
  logic [23:0] acc1_significand;

  assign acc0_significand = {~acc0_zero_q, acc0_q[22:0] & {23{~acc0_zero_q}}};
  assign acc1_significand = {~acc1_zero_q, acc1_q[22:0] & {23{~acc1_zero_q}}};

  // Both accumulators are compared with the product and the select picks
  // the outcome, so the read multiplexer is off the shift amount path
  logic [1:0] candidate_larger;
  logic [1:0] candidate_equal;
  logic [7:0] acc0_lead;
  logic [7:0] acc1_lead;
  logic [7:0] product0_lead;
  logic [7:0] product1_lead;

  assign candidate_larger[0] = {acc0_q[30:23], acc0_significand} >= {mul_exponent_q, mul_significand_q, 8'd0};
  assign candidate_larger[1] = {acc1_q[30:23], acc1_significand} >= {mul_exponent_q, mul_significand_q, 8'd0};
  assign candidate_equal[0]  = {acc0_q[30:23], acc0_significand} == {mul_exponent_q, mul_significand_q, 8'd0};
  assign candidate_equal[1]  = {acc1_q[30:23], acc1_significand} == {mul_exponent_q, mul_significand_q, 8'd0};

  assign acc0_lead     = acc0_q[30:23] - mul_exponent_q;
  assign acc1_lead     = acc1_q[30:23] - mul_exponent_q;
  assign product0_lead = mul_exponent_q - acc0_q[30:23];
  assign product1_lead = mul_exponent_q - acc1_q[30:23];

  // Accumulator read
  logic        acc_sign;
  logic [7:0]  acc_exponent;
  logic        acc_nonzero;
  logic [23:0] acc_significand;

  assign acc_sign        = mul_select_q ? acc1_q[31] : acc0_q[31];
  assign acc_exponent    = mul_select_q ? acc1_q[30:23] : acc0_q[30:23];
  assign acc_nonzero     = ~(mul_select_q ? acc1_zero_q : acc0_zero_q);
  assign acc_significand = mul_select_q ? acc1_significand : acc0_significand;

  // Magnitude order, and the difference in the larger operand's favour
  logic       acc_larger;
  logic       magnitude_equal;
  logic [7:0] acc_lead;
  logic [7:0] product_lead;
  logic [4:0] acc_shift;
  logic [4:0] product_shift;

  assign acc_larger      = candidate_larger[mul_select_q];
  assign magnitude_equal = candidate_equal[mul_select_q];
  assign acc_lead        = mul_select_q ? acc1_lead : acc0_lead;
  assign product_lead    = mul_select_q ? product1_lead : product0_lead;

  // Shifts of 26 or more leave only sticky bits, so clamp at 31
  assign product_shift = acc_lead[4:0] | {5{|acc_lead[7:5]}};
  assign acc_shift     = product_lead[4:0] | {5{|product_lead[7:5]}};

  // Alignment of either operand
  logic [25:0] product_aligned;
  logic [25:0] acc_aligned;
  logic [15:0] product_lost_mask;
  logic [23:0] acc_lost_mask;
  logic        product_sticky;
  logic        acc_sticky;

  assign product_aligned = {mul_significand_q, 10'd0} >> product_shift;
  assign acc_aligned     = {acc_significand, 2'd0} >> acc_shift;

  // Sticky bits from the shift amount, in parallel with the shifters
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      product_lost_mask[i] = product_shift >= 5'(i + 11);
    end
    for (int i = 0; i < 24; i++) begin
      acc_lost_mask[i] = acc_shift >= 5'(i + 3);
    end
  end

  assign product_sticky = |(mul_significand_q & product_lost_mask);
  assign acc_sticky     = |(acc_significand & acc_lost_mask);

  // Add or subtract
  logic        effective_subtract;
  logic [27:0] product_operand;
  logic [27:0] acc_operand;
  logic [27:0] sum_acc_big;
  logic [27:0] sum_product_big;
  logic [27:0] sum;

  assign effective_subtract = acc_sign ^ mul_sign_q;

  assign product_operand = {1'b0, product_aligned, product_sticky} ^ {28{effective_subtract}};
  assign acc_operand     = {1'b0, acc_aligned, acc_sticky} ^ {28{effective_subtract}};

  // Both orders are summed and the magnitude compare picks one at the end,
  // which keeps the compare out of the adder inputs
  assign sum_acc_big     = {1'b0, acc_significand, 3'd0} + product_operand + {27'd0, effective_subtract};
  assign sum_product_big = {1'b0, mul_significand_q, 11'd0} + acc_operand + {27'd0, effective_subtract};
  assign sum             = acc_larger ? sum_acc_big : sum_product_big;

  // Larger and smaller operand windows
  logic [27:0] big_window;
  logic [27:0] small_window;

  assign big_window   = acc_larger ? {1'b0, acc_significand, 3'd0} : {1'b0, mul_significand_q, 11'd0};
  assign small_window = acc_larger ? {1'b0, product_aligned, product_sticky} : {1'b0, acc_aligned, acc_sticky};

  // Leading-zero anticipation for big minus small, exact or one short
  logic [27:0] indicator;
  logic [4:0]  indicator_zeros;

  // A bit marks a difference with no borrow pattern below it
  assign indicator = (big_window ^ small_window) & ~({~big_window[26:0], 1'b0} & {small_window[26:0], 1'b0});

  // Leading-zero count as a tree of valid and count pairs
  logic [15:0]      pair_valid;
  logic [15:0]      pair_count;
  logic [7:0]       quad_valid;
  logic [7:0][1:0]  quad_count;
  logic [3:0]       octet_valid;
  logic [3:0][2:0]  octet_count;
  logic             half_valid;
  logic [1:0][3:0]  half_count;
  logic [31:0]      indicator_padded;

  assign indicator_padded = {indicator, 4'd0};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_valid[i] = indicator_padded[2*i+1] | indicator_padded[2*i];
      pair_count[i] = ~indicator_padded[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_valid[i] = pair_valid[2*i+1] | pair_valid[2*i];
      quad_count[i] = pair_valid[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      octet_valid[i] = quad_valid[2*i+1] | quad_valid[2*i];
      octet_count[i] = quad_valid[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      half_count[i] = octet_valid[2*i+1] ? {1'b0, octet_count[2*i+1]} : {1'b1, octet_count[2*i]};
    end
  end

  assign half_valid      = octet_valid[3] | octet_valid[2];
  assign indicator_zeros = half_valid ? {1'b0, half_count[1]} : {1'b1, half_count[0]};

  // Exact zero sums take the AND of the operand signs
  logic sum_zero;
  logic sum_sign;

  assign sum_zero = magnitude_equal & (effective_subtract | ~acc_nonzero);
  assign sum_sign = sum_zero ? (acc_sign & mul_sign_q) : (acc_larger ? acc_sign : mul_sign_q);

  logic [27:0] add_sum_q;
  logic [4:0]  add_shift_q;
  logic [7:0]  add_exponent_q;
  logic        add_sign_q;
  logic        add_zero_q;
  logic        add_valid_q;
  logic        add_select_q;
  logic        add_last_q;

  always_ff @(posedge pipeline_clk) begin
    add_sum_q      <= sum;
    add_shift_q    <= effective_subtract ? indicator_zeros : 5'd0;
    add_exponent_q <= acc_larger ? acc_exponent : mul_exponent_q;
    add_sign_q     <= sum_sign;
    add_zero_q     <= sum_zero;
    add_select_q   <= mul_select_q;
    if (rst) begin
      add_valid_q <= 1'b0;
      add_last_q  <= 1'b0;
    end else begin
      add_valid_q <= mul_valid_q;
      add_last_q  <= mul_last_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalise, round, write back
  // --------------------------------------------------------------------------

  logic [27:0] coarse;
  logic        fine;
  logic [26:0] normalised;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent_base;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        result_zero;
  logic [31:0] result;

  // The anticipated shift is exact or one short, so one fine step follows
  assign coarse     = add_sum_q << add_shift_q;
  assign fine       = ~coarse[27];
  assign normalised = fine ? {coarse[25:0], 1'b0} : coarse[26:0];

  assign guard    = normalised[3];
  assign sticky   = |normalised[2:0];
  assign round_up = guard & (sticky | normalised[4]);

  // The hidden bit is always set, so only the fraction is incremented
  assign rounded = {1'b0, normalised[26:4]} + {23'd0, round_up};

  // Unbounded exponent, so underflow is judged after rounding
  assign exponent_base  = {2'b00, add_exponent_q} + 10'd1 - {5'd0, add_shift_q};
  assign exponent_final = exponent_base - {9'd0, fine} + {9'd0, rounded[23]};
  assign underflow      = exponent_final[9] | (exponent_final == 10'd0);

  assign result_zero = add_zero_q | underflow;
  assign result      = result_zero ? {add_sign_q, 31'd0} : {add_sign_q, exponent_final[7:0], rounded[22:0]};

  // Accumulator and drain updates
  logic apply;
  logic write0;
  logic write1;
  logic swap0;
  logic swap1;
  logic shift;

  logic [31:0] drain0_q;
  logic [31:0] drain1_q;

  // An op leaves stage 3 on a pipeline edge and acts only if the
  // accumulators are enabled too, so a held pipeline never repeats an op.
  // Reset forces the drain enable on, as it does the clock gates.
  assign apply  = pipeline_enable & accumulate_enable & ~rst;
  assign write0 = apply & add_valid_q & ~add_select_q;
  assign write1 = apply & add_valid_q & add_select_q;
  assign swap0  = apply & add_last_q & ~add_select_q;
  assign swap1  = apply & add_last_q & add_select_q;
  assign shift  = drain_shift & (drain_enable | rst);

  always_ff @(posedge accumulator_clk) begin
    if (swap0) begin
      acc0_q      <= drain0_q;
      acc0_zero_q <= drain0_q[30:23] == 8'd0;
    end else if (write0) begin
      acc0_q      <= result;
      acc0_zero_q <= result_zero;
    end
    if (swap1) begin
      acc1_q      <= drain1_q;
      acc1_zero_q <= drain1_q[30:23] == 8'd0;
    end else if (write1) begin
      acc1_q      <= result;
      acc1_zero_q <= result_zero;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (shift) begin
      drain0_q <= d_in_data;
      drain1_q <= drain0_q;
    end else begin
      if (swap0) begin
        drain0_q <= add_valid_q ? result : acc0_q;
      end
      if (swap1) begin
        drain1_q <= add_valid_q ? result : acc1_q;
      end
    end
  end

  assign d_out_data = drain1_q;

  // The drain clock gate must also open for a swap, so the tile ORs this in
  assign swap_request = add_last_q;

endmodule

// ============================================================================
// lu_recip.sv
// FP32 reciprocal and scale on one multiplier
// ============================================================================

module lu_recip (
  input  logic        clk,
  input  logic        rst,

  input  logic        pivot_valid,
  input  logic [31:0] pivot_data,
  output logic        recip_valid,
  output logic [31:0] recip_data,

  input  logic        scale_valid,
  input  logic [31:0] scale_data,
  output logic        scaled_valid,
  output logic [31:0] scaled_data
);

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  // Entry i is 1 / (1 + (2i + 1) / 256) in Q0.8, rounded to nearest
  function automatic logic [1023:0] seed_table();
    for (int i = 0; i < 128; i++) begin
      seed_table[8*i +: 8] = 8'((131072 + 2 * i + 257) / (4 * i + 514));
    end
  endfunction

  localparam logic [1023:0] SEED = seed_table();

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Each multiply takes three cycles: operand, partial products and sum.
  // The seed multiply starts with the pivot, the other three on steps 2, 5
  // and 8, and step 11 packs the result.
  logic [11:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= 12'd0;
    end else begin
      step_q <= {step_q[10:0], pivot_valid};
    end
  end

  logic newton_update;
  logic newton_product;
  logic recip_pack;

  assign newton_update  = step_q[2] | step_q[8];
  assign newton_product = step_q[5];
  assign recip_pack     = step_q[11];

  logic        pivot_sign_q;
  logic [7:0]  pivot_exponent_q;
  logic [26:0] pivot_significand_q;

  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      pivot_sign_q        <= pivot_data[31];
      pivot_exponent_q    <= pivot_data[30:23];
      pivot_significand_q <= {1'b1, pivot_data[22:0], 3'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------

  // Newton multiplies: p = m * y, then y * (2 - p) as y * ~p + y
  logic [52:0] product_q;
  logic [26:0] estimate_q;
  logic [31:0] recip_data_q;
  logic [26:0] multiplicand_q;
  logic [26:0] multiplier_q;
  logic [26:0] addend_q;
  logic        operand_load;

  assign operand_load = pivot_valid | newton_update | newton_product | scale_valid;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      if (pivot_valid) begin
        multiplicand_q <= {1'b1, pivot_data[22:0], 3'd0};
        multiplier_q   <= {1'b0, SEED[8*pivot_data[22:16] +: 8], 18'd0};
        addend_q       <= 27'd0;
      end else if (newton_update) begin
        multiplicand_q <= estimate_q;
        multiplier_q   <= ~product_q[52:26];
        addend_q       <= estimate_q;
      end else if (newton_product) begin
        multiplicand_q <= pivot_significand_q;
        multiplier_q   <= product_q[52:26];
        addend_q       <= 27'd0;
      end else begin
        multiplicand_q <= {4'd1, recip_data_q[22:0]};
        multiplier_q   <= {4'd1, scale_data[22:0]};
        addend_q       <= 27'd0;
      end
    end
  end

  // y0 from the table, then y1 after the first update
  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      estimate_q <= {1'b0, SEED[8*pivot_data[22:16] +: 8], 18'd0};
    end else if (newton_product) begin
      estimate_q <= product_q[52:26];
    end
  end

  // --------------------------------------------------------------------------
  // Partial products and sum
  // --------------------------------------------------------------------------

  // The multiplier operand is split into three 9-bit slices, so that each
  // partial product fits one cycle with margin
  logic [35:0] partial_low_q;
  logic [35:0] partial_middle_q;
  logic [35:0] partial_high_q;
  logic [26:0] partial_addend_q;

  always_ff @(posedge clk) begin
    partial_low_q    <= multiplicand_q * multiplier_q[8:0];
    partial_middle_q <= multiplicand_q * multiplier_q[17:9];
    partial_high_q   <= multiplicand_q * multiplier_q[26:18];
    partial_addend_q <= addend_q;
  end

  // Every operand pair keeps the sum below 2^53
  always_ff @(posedge clk) begin
    product_q <= 53'({partial_high_q, 18'd0} + {partial_middle_q, 9'd0} + {18'd0, partial_low_q}
                   + {27'd0, partial_addend_q});
  end

  // --------------------------------------------------------------------------
  // Reciprocal result
  // --------------------------------------------------------------------------

  // The final estimate (product bits 52 to 26) lies in (0.49, 1.0), so
  // its leading one is product bit 50, 51 or 52
  logic [22:0] recip_fraction;
  logic [9:0]  recip_exponent;
  logic        recip_zero;

  assign recip_fraction = product_q[52] ? product_q[51:29] : (product_q[51] ? product_q[50:28] : product_q[49:27]);
  assign recip_exponent = (product_q[52] ? 10'd254 : (product_q[51] ? 10'd253 : 10'd252)) - {2'b00, pivot_exponent_q};

  assign recip_zero = recip_exponent[9] | (recip_exponent == 10'd0);

  logic recip_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_valid_q <= 1'b0;
    end else begin
      recip_valid_q <= recip_pack;
    end
  end

  always_ff @(posedge clk) begin
    if (recip_pack) begin
      recip_data_q <= recip_zero ? {pivot_sign_q, 31'd0} : {pivot_sign_q, recip_exponent[7:0], recip_fraction};
    end
  end

  assign recip_valid = recip_valid_q;
  assign recip_data  = recip_data_q;

  // --------------------------------------------------------------------------
  // Scale
  // --------------------------------------------------------------------------

  // Sign, exponent sum and zero flag follow the significands down the
  // multiplier, one register a stage
  logic [3:1] scale_valid_s;
  logic [3:1] scale_sign_s;
  logic [9:0] scale_exponent_s [1:3];
  logic [3:1] scale_zero_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid_s <= '0;
    end else begin
      scale_valid_s <= {scale_valid_s[2:1], scale_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      scale_sign_s[1]     <= scale_data[31] ^ recip_data_q[31];
      scale_exponent_s[1] <= {2'b00, scale_data[30:23]} + {2'b00, recip_data_q[30:23]} - 10'd127;
      scale_zero_s[1]     <= (scale_data[30:23] == 8'd0) | (recip_data_q[30:23] == 8'd0);
    end
    for (int s = 2; s <= 3; s++) begin
      if (scale_valid_s[s-1]) begin
        scale_sign_s[s]     <= scale_sign_s[s-1];
        scale_exponent_s[s] <= scale_exponent_s[s-1];
        scale_zero_s[s]     <= scale_zero_s[s-1];
      end
    end
  end

  // Product of two significands lies in [2^46, 2^48)
  logic [22:0] scale_kept;
  logic        scale_guard;
  logic        scale_sticky;
  logic        scale_round_up;
  logic [23:0] scale_rounded;
  logic [9:0]  scale_exponent;
  logic        scale_underflow;

  assign scale_kept     = product_q[47] ? product_q[46:24] : product_q[45:23];
  assign scale_guard    = product_q[47] ? product_q[23] : product_q[22];
  assign scale_sticky   = product_q[47] ? (|product_q[22:0]) : (|product_q[21:0]);
  assign scale_round_up = scale_guard & (scale_sticky | scale_kept[0]);
  assign scale_rounded  = {1'b0, scale_kept} + {23'd0, scale_round_up};

  assign scale_exponent  = scale_exponent_s[3] + {9'd0, product_q[47]} + {9'd0, scale_rounded[23]};
  assign scale_underflow = scale_exponent[9] | (scale_exponent == 10'd0);

  logic        scaled_valid_q;
  logic [31:0] scaled_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid_q <= 1'b0;
    end else begin
      scaled_valid_q <= scale_valid_s[3];
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid_s[3]) begin
      if (scale_zero_s[3] | scale_underflow) begin
        scaled_data_q <= {scale_sign_s[3], 31'd0};
      end else begin
        scaled_data_q <= {scale_sign_s[3], scale_exponent[7:0], scale_rounded[22:0]};
      end
    end
  end

  assign scaled_valid = scaled_valid_q;
  assign scaled_data  = scaled_data_q;

endmodule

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

  // One-hot step of the reciprocal: seed, then two Newton steps of two
  // multiplies each, every multiply taking a partial and a final cycle
  logic [8:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= 9'd0;
    end else begin
      step_q <= {step_q[7:0], pivot_valid};
    end
  end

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
  // Shared multiplier
  // --------------------------------------------------------------------------

  // Newton multiplies: p = m * y, then y * (2 - p) as y * ~p + y
  logic [26:0] estimate_q;
  logic [26:0] correction_q;
  logic [26:0] multiplicand;
  logic [26:0] multiplier;
  logic        newton_product;
  logic        newton_update;

  logic [23:0] scale_significand_q;
  logic [23:0] recip_significand;

  assign newton_product = step_q[1] | step_q[5];
  assign newton_update  = step_q[3] | step_q[7];

  always_comb begin
    if (newton_product) begin
      multiplicand = pivot_significand_q;
      multiplier   = estimate_q;
    end else if (newton_update) begin
      multiplicand = estimate_q;
      multiplier   = ~correction_q;
    end else begin
      multiplicand = {3'd0, recip_significand};
      multiplier   = {3'd0, scale_significand_q};
    end
  end

  // Partial cycle: the multiplier operand is split at bit 14 so that each
  // half product and the final sum fit one cycle each
  logic [40:0] partial_low_q;
  logic [39:0] partial_high_q;

  always_ff @(posedge clk) begin
    partial_low_q  <= multiplicand * multiplier[13:0];
    partial_high_q <= multiplicand * multiplier[26:14];
  end

  // Final cycle: sum of the halves, plus y for the update step
  logic [52:0] addend;
  logic [52:0] product;

  // Every operand pair keeps the sum below 2^53
  assign addend  = (step_q[4] | step_q[8]) ? {26'd0, estimate_q} : 53'd0;
  assign product = 53'({partial_high_q, 14'd0} + {13'd0, partial_low_q} + {1'b0, addend});

  always_ff @(posedge clk) begin
    if (step_q[0]) begin
      estimate_q <= {1'b0, SEED[8*pivot_significand_q[25:19] +: 8], 18'd0};
    end else if (step_q[4]) begin
      estimate_q <= product[52:26];
    end
    if (step_q[2] | step_q[6]) begin
      correction_q <= product[52:26];
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal result
  // --------------------------------------------------------------------------

  // The final estimate (product bits 52 to 26) lies in (0.49, 1.0), so
  // its leading one is product bit 50, 51 or 52
  logic [22:0] recip_fraction;
  logic [9:0]  recip_exponent;
  logic        recip_zero;

  assign recip_fraction = product[52] ? product[51:29] : (product[51] ? product[50:28] : product[49:27]);
  assign recip_exponent = (product[52] ? 10'd254 : (product[51] ? 10'd253 : 10'd252)) - {2'b00, pivot_exponent_q};

  assign recip_zero = recip_exponent[9] | (recip_exponent == 10'd0);

  logic        recip_valid_q;
  logic [31:0] recip_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_valid_q <= 1'b0;
    end else begin
      recip_valid_q <= step_q[8];
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[8]) begin
      recip_data_q <= recip_zero ? {pivot_sign_q, 31'd0} : {pivot_sign_q, recip_exponent[7:0], recip_fraction};
    end
  end

  assign recip_valid       = recip_valid_q;
  assign recip_data        = recip_data_q;
  assign recip_significand = {1'b1, recip_data_q[22:0]};

  // --------------------------------------------------------------------------
  // Scale
  // --------------------------------------------------------------------------

  logic       scale_valid_q;
  logic       scale_sign_q;
  logic [9:0] scale_exponent_q;
  logic       scale_zero_q;

  // Exponent sum and zero flag are taken with the operand
  always_ff @(posedge clk) begin
    if (scale_valid) begin
      scale_significand_q <= {1'b1, scale_data[22:0]};
      scale_sign_q        <= scale_data[31] ^ recip_data_q[31];
      scale_exponent_q    <= {2'b00, scale_data[30:23]} + {2'b00, recip_data_q[30:23]} - 10'd127;
      scale_zero_q        <= (scale_data[30:23] == 8'd0) | (recip_data_q[30:23] == 8'd0);
    end
  end

  logic       partial_valid_q;
  logic       partial_sign_q;
  logic [9:0] partial_exponent_q;
  logic       partial_zero_q;

  always_ff @(posedge clk) begin
    if (scale_valid_q) begin
      partial_sign_q     <= scale_sign_q;
      partial_exponent_q <= scale_exponent_q;
      partial_zero_q     <= scale_zero_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid_q   <= 1'b0;
      partial_valid_q <= 1'b0;
    end else begin
      scale_valid_q   <= scale_valid;
      partial_valid_q <= scale_valid_q;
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

  assign scale_kept     = product[47] ? product[46:24] : product[45:23];
  assign scale_guard    = product[47] ? product[23] : product[22];
  assign scale_sticky   = product[47] ? (|product[22:0]) : (|product[21:0]);
  assign scale_round_up = scale_guard & (scale_sticky | scale_kept[0]);
  assign scale_rounded  = {1'b0, scale_kept} + {23'd0, scale_round_up};

  assign scale_exponent  = partial_exponent_q + {9'd0, product[47]} + {9'd0, scale_rounded[23]};
  assign scale_underflow = scale_exponent[9] | (scale_exponent == 10'd0);

  logic        scaled_valid_q;
  logic [31:0] scaled_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid_q <= 1'b0;
    end else begin
      scaled_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      if (partial_zero_q | scale_underflow) begin
        scaled_data_q <= {partial_sign_q, 31'd0};
      end else begin
        scaled_data_q <= {partial_sign_q, scale_exponent[7:0], scale_rounded[22:0]};
      end
    end
  end

  assign scaled_valid = scaled_valid_q;
  assign scaled_data  = scaled_data_q;

endmodule

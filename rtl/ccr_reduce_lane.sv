// ============================================================================
// ccr_reduce_lane.sv : BF16 contribution added into one FP32 partial
// ============================================================================

module ccr_reduce_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [31:0] partial,
  input  logic [15:0] contribution,
  input  logic        no_partial,
  input  logic        round_bf16,
  output logic        result_valid,
  output logic [31:0] result
);

  // ==========================================================================
  // Operand stage: unpack, classify, compare magnitudes
  // ==========================================================================

  // A missing partial is taken as -0, which leaves every contribution exact.
  logic [31:0] augend;
  assign augend = no_partial ? 32'h8000_0000 : partial;

  logic       a_sign;
  logic [7:0] a_exponent;
  logic       a_zero;
  logic       a_top;
  logic       a_nan;
  logic       a_inf;
  assign a_sign     = augend[31];
  assign a_exponent = augend[30:23];
  assign a_zero     = (a_exponent == 8'd0);
  assign a_top      = (a_exponent == 8'hFF);
  assign a_nan      = a_top & (|augend[22:0]);
  assign a_inf      = a_top & ~(|augend[22:0]);

  logic       b_sign;
  logic [7:0] b_exponent;
  logic       b_zero;
  logic       b_top;
  logic       b_nan;
  logic       b_inf;
  assign b_sign     = contribution[15];
  assign b_exponent = contribution[14:7];
  assign b_zero     = (b_exponent == 8'd0);
  assign b_top      = (b_exponent == 8'hFF);
  assign b_nan      = b_top & (|contribution[6:0]);
  assign b_inf      = b_top & ~(|contribution[6:0]);

  // Subnormals are flushed. Their raw magnitudes still order below every
  // normal, so the compare needs no flush.
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  assign a_significand = a_zero ? 24'd0 : {1'b1, augend[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, contribution[6:0], 16'd0};

  // The shift follows from the exponents alone, which are equal whenever
  // the order needs the fractions too. The magnitude compare only picks the
  // larger operand, and the add stage applies that choice. Its low 16 bits
  // are left out, because the contribution's are zero.
  logic       a_larger;
  logic       exponent_order;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  assign a_larger       = (augend[30:16] >= contribution[14:0]);
  assign exponent_order = (a_exponent >= b_exponent);
  assign a_minus_b      = a_exponent - b_exponent;
  assign b_minus_a      = b_exponent - a_exponent;

  logic [7:0] distance;
  logic [4:0] shift;
  assign distance = exponent_order ? a_minus_b : b_minus_a;
  assign shift    = (|distance[7:5]) ? 5'd31 : distance[4:0];

  // operand register
  logic        operand_stage_valid;
  logic [23:0] operand_a_significand;
  logic [7:0]  operand_b_significand;
  logic        operand_a_larger;
  logic [7:0]  large_exponent;
  logic [4:0]  align_shift;
  logic        operand_a_sign;
  logic        operand_b_sign;
  logic        operand_subtract;
  logic        operand_zero_sign;
  logic        operand_nan;
  logic        operand_inf;
  logic        operand_inf_sign;
  logic        operand_bf16;

  logic operand_clk;
  ccr_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_stage_valid <= 1'b0;
    end else begin
      operand_stage_valid <= operand_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_a_significand <= a_significand;
    operand_b_significand <= b_significand[23:16];
    operand_a_larger      <= a_larger;
    large_exponent        <= exponent_order ? a_exponent : b_exponent;
    align_shift           <= shift;
    operand_a_sign        <= a_sign;
    operand_b_sign        <= b_sign;
    operand_subtract      <= a_sign ^ b_sign;
    operand_zero_sign     <= a_sign & b_sign;
    operand_nan           <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    operand_inf           <= a_inf | b_inf;
    operand_inf_sign      <= a_inf ? a_sign : b_sign;
    operand_bf16          <= round_bf16;
  end

  // ==========================================================================
  // Add stage: order, align the smaller operand, add or subtract
  // ==========================================================================

  // larger and smaller operand
  logic [23:0] b_significand_wide;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic        operand_sign;
  assign b_significand_wide = {operand_b_significand, 16'd0};
  assign large_significand  = operand_a_larger ? operand_a_significand : b_significand_wide;
  assign small_significand  = operand_a_larger ? b_significand_wide : operand_a_significand;
  assign operand_sign       = operand_a_larger ? operand_a_sign : operand_b_sign;

  // Bits shifted out of the smaller operand collapse into one sticky bit.
  logic [25:0] small_wide;
  logic [25:0] small_aligned;
  logic [25:0] lost_mask;
  logic        small_sticky;
  assign small_wide    = {small_significand, 2'b00};
  assign small_aligned = small_wide >> align_shift;
  assign lost_mask     = ~({26{1'b1}} << align_shift);
  assign small_sticky  = |(small_wide & lost_mask);

  logic [27:0] large_term;
  logic [27:0] small_term;
  logic [27:0] sum;
  assign large_term = {1'b0, large_significand, 3'b000};
  assign small_term = {1'b0, small_aligned, small_sticky};
  assign sum        = operand_subtract ? (large_term - small_term) : (large_term + small_term);

  // add register
  logic        add_stage_valid;
  logic [27:0] add_sum;
  logic [7:0]  add_exponent;
  logic        add_sign;
  logic        add_zero_sign;
  logic        add_nan;
  logic        add_inf;
  logic        add_inf_sign;
  logic        add_bf16;

  logic add_clk;
  ccr_clock_gate u_gate_add (
    .clk         (clk),
    .enable      (operand_stage_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_stage_valid <= 1'b0;
    end else begin
      add_stage_valid <= operand_stage_valid;
    end
  end

  always_ff @(posedge add_clk) begin
    add_sum       <= sum;
    add_exponent  <= large_exponent;
    add_sign      <= operand_sign;
    add_zero_sign <= operand_zero_sign;
    add_nan       <= operand_nan;
    add_inf       <= operand_inf;
    add_inf_sign  <= operand_inf_sign;
    add_bf16      <= operand_bf16;
  end

  // ==========================================================================
  // Round stage: normalize, round to nearest even, pack
  // ==========================================================================

  // Leading zeros of a 32-bit word, as a tree of halves. When the upper
  // half is all zeros its count is exactly its width, so the sum with the
  // lower count is a concatenation.
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [15:0][1:0] count2;
    logic [7:0][2:0]  count4;
    logic [3:0][3:0]  count8;
    logic [1:0][4:0]  count16;
    logic [1:0]       upper2;
    logic [1:0]       lower2;
    logic [2:0]       upper4;
    logic [2:0]       lower4;
    logic [3:0]       upper8;
    logic [3:0]       lower8;
    logic [4:0]       upper16;
    logic [4:0]       lower16;
    for (int i = 0; i < 16; i++) begin
      count2[i] = {~value[2*i+1] & ~value[2*i], ~value[2*i+1] & value[2*i]};
    end
    for (int i = 0; i < 8; i++) begin
      upper2    = count2[2*i+1];
      lower2    = count2[2*i];
      count4[i] = upper2[1] ? {lower2[1], ~lower2[1], lower2[0]} : {1'b0, upper2};
    end
    for (int i = 0; i < 4; i++) begin
      upper4    = count4[2*i+1];
      lower4    = count4[2*i];
      count8[i] = upper4[2] ? {lower4[2], ~lower4[2], lower4[1:0]} : {1'b0, upper4};
    end
    for (int i = 0; i < 2; i++) begin
      upper8     = count8[2*i+1];
      lower8     = count8[2*i];
      count16[i] = upper8[3] ? {lower8[3], ~lower8[3], lower8[2:0]} : {1'b0, upper8};
    end
    upper16       = count16[1];
    lower16       = count16[0];
    leading_zeros = upper16[4] ? {lower16[4], ~lower16[4], lower16[3:0]} : {1'b0, upper16};
  endfunction

  // The leading one is shifted out of the normalized value.
  logic [5:0]  zero_count;
  logic [4:0]  normal_shift;
  logic [26:0] normal;
  logic        sum_zero;
  assign zero_count   = leading_zeros({add_sum, 4'h0});
  assign normal_shift = zero_count[4:0];
  assign normal       = 27'(add_sum << normal_shift);
  assign sum_zero     = zero_count[5];

  // Exponent before rounding, biased, two's complement. Its range checks
  // run beside the shift, so that only the rounding carry is late.
  logic [9:0] exponent;
  logic [7:0] exponent_up;
  logic       exponent_high;
  logic       exponent_top;
  logic       exponent_low;
  logic       exponent_floor;
  assign exponent       = {2'b00, add_exponent} + 10'd1 - {5'd0, normal_shift};
  assign exponent_up    = exponent[7:0] + 8'd1;
  assign exponent_high  = ~exponent[9] & (exponent[8:0] >= 9'd255);
  assign exponent_top   = (exponent == 10'd254);
  assign exponent_low   = exponent[9];
  assign exponent_floor = (exponent == 10'd0);

  // FP32 rounding
  logic        fp32_up;
  logic        fp32_carry;
  logic [22:0] fp32_fraction;
  assign fp32_up       = normal[3] & ((|normal[2:0]) | normal[4]);
  assign fp32_carry    = fp32_up & (&normal[26:4]);
  assign fp32_fraction = normal[26:4] + {22'd0, fp32_up};

  // BF16 rounding
  logic       bf16_up;
  logic       bf16_carry;
  logic [6:0] bf16_fraction;
  assign bf16_up       = normal[19] & ((|normal[18:0]) | normal[20]);
  assign bf16_carry    = bf16_up & (&normal[26:20]);
  assign bf16_fraction = normal[26:20] + {6'd0, bf16_up};

  // range after rounding, flushed below 2^-126
  logic       carry;
  logic [7:0] final_exponent;
  logic       overflow;
  logic       underflow;
  assign carry          = add_bf16 ? bf16_carry : fp32_carry;
  assign final_exponent = carry ? exponent_up : exponent[7:0];
  assign overflow       = exponent_high | (exponent_top & carry);
  assign underflow      = exponent_low | (exponent_floor & ~carry);

  logic [31:0] fp32_value;
  logic [31:0] bf16_value;
  always_comb begin
    if (add_nan) begin
      fp32_value = 32'h7FC0_0000;
      bf16_value = 32'h0000_7FC0;
    end else if (add_inf) begin
      fp32_value = {add_inf_sign, 8'hFF, 23'd0};
      bf16_value = {16'd0, add_inf_sign, 8'hFF, 7'd0};
    end else if (sum_zero) begin
      fp32_value = {add_zero_sign, 31'd0};
      bf16_value = {16'd0, add_zero_sign, 15'd0};
    end else if (overflow) begin
      fp32_value = {add_sign, 8'hFF, 23'd0};
      bf16_value = {16'd0, add_sign, 8'hFF, 7'd0};
    end else if (underflow) begin
      fp32_value = {add_sign, 31'd0};
      bf16_value = {16'd0, add_sign, 15'd0};
    end else begin
      fp32_value = {add_sign, final_exponent, fp32_fraction};
      bf16_value = {16'd0, add_sign, final_exponent, bf16_fraction};
    end
  end

  // round register
  logic round_clk;
  ccr_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (add_stage_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= add_stage_valid;
    end
  end

  always_ff @(posedge round_clk) begin
    result <= add_bf16 ? bf16_value : fp32_value;
  end

endmodule

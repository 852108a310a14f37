// ----------------------------------------------------------------------------
// are_fadd.sv  FP32 adder, far and near path
// ----------------------------------------------------------------------------

module are_fadd (
  input  logic [31:0] a,
  input  logic        a_is_zero,
  input  logic [31:0] b,
  input  logic        b_is_minus_zero,
  output logic [31:0] sum
);

  // ==========================================================================
  // Operand fields and classes
  // ==========================================================================

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a  = a[30:23];
  assign exp_b  = b[30:23];
  assign frac_a = a[22:0];
  assign frac_b = b[22:0];
  assign sig_a  = {1'b1, frac_a};
  assign sig_b  = {1'b1, frac_b};

  // Subnormal inputs count as zero. The forced zeros (+0 for a, -0 for b)
  // only steer the special cases, so they stay off the paths through the
  // adders.
  logic zero_a;
  logic zero_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;
  logic subtract;

  assign zero_a   = a_is_zero | (exp_a == 8'd0);
  assign zero_b   = b_is_minus_zero | (exp_b == 8'd0);
  assign inf_a    = ~a_is_zero & (exp_a == 8'hff) & (frac_a == 23'd0);
  assign inf_b    = ~b_is_minus_zero & (exp_b == 8'hff) & (frac_b == 23'd0);
  assign nan_a    = ~a_is_zero & (exp_a == 8'hff) & (frac_a != 23'd0);
  assign nan_b    = ~b_is_minus_zero & (exp_b == 8'hff) & (frac_b != 23'd0);
  assign subtract = sign_a ^ sign_b;

  // exponent difference, both ways
  logic [8:0] diff_ab;
  logic [8:0] diff_ba;
  logic       a_larger;

  assign diff_ab  = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba  = {1'b0, exp_b} - {1'b0, exp_a};
  assign a_larger = ~diff_ab[8];

  // ==========================================================================
  // Far path: addition, or subtraction with exponents two or more apart
  // ==========================================================================

  // One far path for each order of the operands, so that the exponent
  // comparison is needed only at the result.
  logic [25:0] aligned_a;
  logic [25:0] aligned_b;
  logic        sticky_a;
  logic        sticky_b;

  are_fadd_align u_align_a (
    .significand (sig_a),
    .shift       (diff_ba[4:0]),
    .aligned     (aligned_a),
    .sticky      (sticky_a)
  );

  are_fadd_align u_align_b (
    .significand (sig_b),
    .shift       (diff_ab[4:0]),
    .aligned     (aligned_b),
    .sticky      (sticky_b)
  );

  logic [22:0] frac_ab;
  logic [7:0]  exp_ab;
  logic        overflow_ab;
  logic [22:0] frac_ba;
  logic [7:0]  exp_ba;
  logic        overflow_ba;

  are_fadd_far u_far_ab (
    .subtract      (subtract),
    .big_sig       (sig_a),
    .big_exp       (exp_a),
    .small_aligned (aligned_b),
    .small_sticky  (sticky_b),
    .frac          (frac_ab),
    .exp           (exp_ab),
    .overflow      (overflow_ab)
  );

  are_fadd_far u_far_ba (
    .subtract      (subtract),
    .big_sig       (sig_b),
    .big_exp       (exp_b),
    .small_aligned (aligned_a),
    .small_sticky  (sticky_a),
    .frac          (frac_ba),
    .exp           (exp_ba),
    .overflow      (overflow_ba)
  );

  // An operand 32 or more binades below the other leaves it unchanged after
  // rounding, in both addition and subtraction.
  logic out_of_range_ab;
  logic out_of_range_ba;

  assign out_of_range_ab = (diff_ab[7:5] != 3'd0);
  assign out_of_range_ba = (diff_ba[7:5] != 3'd0);

  // ==========================================================================
  // Near path: subtraction with exponents at most one apart, where the
  // difference needs a left shift of two or more and is therefore exact
  // ==========================================================================

  // The low two exponent bits tell the three cases apart. The operand with
  // the lower exponent is shifted right by one, and no swap is needed because
  // the near path takes the magnitude of the difference.
  logic [1:0]  near_order;
  logic        near_same;
  logic        near_a_lower;
  logic        near_b_lower;
  logic [24:0] near_minuend;
  logic [24:0] near_subtrahend;
  logic [7:0]  near_big_exp;

  assign near_order      = exp_a[1:0] - exp_b[1:0];
  assign near_same       = (near_order == 2'b00);
  assign near_a_lower    = (near_order == 2'b11);
  assign near_b_lower    = (near_order == 2'b01);
  assign near_minuend    = near_a_lower ? {1'b0, sig_a} : {sig_a, 1'b0};
  assign near_subtrahend = near_b_lower ? {1'b0, sig_b} : {sig_b, 1'b0};
  assign near_big_exp    = near_a_lower ? exp_b : exp_a;

  logic        near_positive;
  logic [1:0]  near_diff_top;
  logic [22:0] near_frac;
  logic [7:0]  near_exp;
  logic        near_underflow;
  logic        near_sign;
  logic        near_zero;

  are_fadd_near u_near (
    .minuend    (near_minuend),
    .subtrahend (near_subtrahend),
    .big_exp    (near_big_exp),
    .positive   (near_positive),
    .diff_top   (near_diff_top),
    .frac       (near_frac),
    .exp        (near_exp),
    .underflow  (near_underflow)
  );

  assign near_zero = near_same & (frac_a == frac_b);

  assign near_sign = near_positive ? sign_a : sign_b;

  // path choice
  logic near_range;
  logic use_near;

  assign near_range = (diff_ab[8:1] == 8'd0) | (diff_ba == 9'd1);
  assign use_near   = subtract & near_range & (near_same | (near_diff_top == 2'b00));

  // ==========================================================================
  // Result
  // ==========================================================================

  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special = 1'b1;
    if (nan_a | nan_b | (inf_a & inf_b & subtract)) begin
      special_value = 32'h7fc0_0000;
    end else if (inf_a) begin
      special_value = {sign_a, 8'hff, 23'd0};
    end else if (inf_b) begin
      special_value = {sign_b, 8'hff, 23'd0};
    end else if (zero_a & zero_b) begin
      special_value = {sign_a & ~a_is_zero & (sign_b | b_is_minus_zero), 31'd0};
    end else if (zero_a) begin
      special_value = b;
    end else if (zero_b) begin
      special_value = a;
    end else begin
      special       = 1'b0;
      special_value = 32'd0;
    end
  end

  logic [31:0] near_value;

  always_comb begin
    if (near_zero) begin
      near_value = 32'd0;
    end else if (near_underflow) begin
      near_value = {near_sign, 31'd0};
    end else begin
      near_value = {near_sign, near_exp, near_frac};
    end
  end

  // An overflow already carries exponent 255, so only the fraction is
  // cleared. Both operands have the same sign in an addition.
  logic [31:0] far_value_ab;
  logic [31:0] far_value_ba;
  logic [31:0] larger_operand;

  assign far_value_ab   = {sign_a, exp_ab, frac_ab & {23{~overflow_ab}}};
  assign far_value_ba   = {sign_b, exp_ba, frac_ba & {23{~overflow_ba}}};
  assign larger_operand = a_larger ? a : b;

  // one-hot selection, so the late far and near values pass one gate level
  logic select_special;
  logic select_near;
  logic select_far;
  logic select_ab;
  logic select_ba;
  logic select_larger;

  assign select_special = special;
  assign select_near    = ~special & use_near;
  assign select_far     = ~special & ~use_near;
  assign select_ab      = select_far & a_larger & ~out_of_range_ab;
  assign select_ba      = select_far & ~a_larger & ~out_of_range_ba;
  assign select_larger  = select_far & (a_larger ? out_of_range_ab : out_of_range_ba);

  assign sum = ({32{select_special}} & special_value)
             | ({32{select_near}}    & near_value)
             | ({32{select_ab}}      & far_value_ab)
             | ({32{select_ba}}      & far_value_ba)
             | ({32{select_larger}}  & larger_operand);

endmodule

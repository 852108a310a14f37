// ----------------------------------------------------------------------------
// are_fadd_far.sv  Far path of the FP32 adder, compound rounding
// ----------------------------------------------------------------------------

module are_fadd_far (
  input  logic        subtract,
  input  logic [23:0] big_sig,
  input  logic [7:0]  big_exp,
  input  logic [25:0] small_aligned,
  input  logic        small_sticky,
  output logic [22:0] frac,
  output logic [7:0]  exp,
  output logic        overflow
);

  // small operand: significand bits, then guard, round and sticky
  logic [23:0] small_sig;
  logic [2:0]  small_low;
  logic [23:0] small_operand;

  assign small_sig     = small_aligned[25:2];
  assign small_low     = {small_aligned[1:0], small_sticky};
  assign small_operand = subtract ? ~small_sig : small_sig;

  // The upper 23 bits go through one compound adder and bit 0 is handled
  // beside it, so rounding only chooses between sum and sum + 1.
  logic [23:0] upper_sum;
  logic [23:0] upper_sum_plus_one;

  are_compound_adder #(
    .WIDTH (23)
  ) u_adder (
    .x            (big_sig[23:1]),
    .y            (small_operand[23:1]),
    .sum          (upper_sum),
    .sum_plus_one (upper_sum_plus_one)
  );

  // addition: carry out or not
  logic add_half;
  logic add_carry_low;
  logic add_carry_out;
  logic add_round_normal;
  logic add_inc_normal;
  logic add_round_carry;
  logic add_inc_carry;

  assign add_half         = big_sig[0] ^ small_sig[0];
  assign add_carry_low    = big_sig[0] & small_sig[0];
  assign add_carry_out    = add_carry_low ? upper_sum_plus_one[23] : upper_sum[23];
  assign add_round_normal = small_low[2] & (add_half | small_low[1] | small_low[0]);
  assign add_inc_normal   = add_carry_low | (add_half & small_low[2]);
  assign add_round_carry  = add_half & (upper_sum[0] | (|small_low));
  assign add_inc_carry    = add_carry_low | add_round_carry;

  // subtraction: leading one kept or moved down by one
  logic       sub_carry_in;
  logic [2:0] sub_low;
  logic       sub_bit0;
  logic       sub_carry_low;
  logic       sub_msb;
  logic       sub_round_normal;
  logic       sub_inc_normal;
  logic       sub_round_shifted;
  logic       sub_carry_shifted;
  logic       sub_inc_shifted;

  assign sub_carry_in      = ~(|small_low);
  assign sub_low           = 3'd0 - small_low;
  assign sub_bit0          = big_sig[0] ^ small_operand[0] ^ sub_carry_in;
  assign sub_carry_low     = (big_sig[0] & small_operand[0]) | (sub_carry_in & (big_sig[0] | small_operand[0]));
  assign sub_msb           = sub_carry_low ? upper_sum_plus_one[22] : upper_sum[22];
  assign sub_round_normal  = sub_low[2] & (sub_bit0 | sub_low[1] | sub_low[0]);
  assign sub_inc_normal    = sub_carry_low | (sub_bit0 & sub_round_normal);
  assign sub_round_shifted = sub_low[1] & (sub_low[2] | sub_low[0]);
  assign sub_carry_shifted = sub_low[2] & sub_round_shifted;
  assign sub_inc_shifted   = sub_carry_low | (sub_bit0 & sub_carry_shifted);

  // rounded result
  logic        inc;
  logic [23:0] rounded;
  logic [7:0]  exp_up;
  logic [7:0]  exp_down;
  logic        exp_raised;

  always_comb begin
    if (subtract) begin
      inc = sub_msb ? sub_inc_normal : sub_inc_shifted;
    end else begin
      inc = add_carry_out ? add_inc_carry : add_inc_normal;
    end
  end

  assign rounded  = inc ? upper_sum_plus_one : upper_sum;
  assign exp_up   = big_exp + 8'd1;
  assign exp_down = big_exp - 8'd1;

  // fraction and exponent of each case
  logic [22:0] frac_sub_kept;
  logic [22:0] frac_sub_moved;
  logic [22:0] frac_add_kept;
  logic [22:0] frac_add_carried;
  logic [22:0] frac_sub;
  logic [22:0] frac_add;

  assign frac_sub_kept    = {rounded[21:0], sub_bit0 ^ sub_round_normal};
  assign frac_sub_moved   = {rounded[20:0], sub_bit0 ^ sub_carry_shifted, sub_low[2] ^ sub_round_shifted};
  assign frac_add_kept    = {rounded[21:0], add_half ^ add_round_normal};
  assign frac_add_carried = rounded[22:0];
  assign frac_sub         = sub_msb ? frac_sub_kept : frac_sub_moved;
  assign frac_add         = add_carry_out ? frac_add_carried : frac_add_kept;
  assign frac             = subtract ? frac_sub : frac_add;

  // Rounding can carry into a new leading one, which raises the exponent of
  // an addition and undoes the lowering of a subtraction.
  assign exp_raised = ~subtract & (add_carry_out | rounded[23]);
  assign exp        = subtract ? ((sub_msb | rounded[22]) ? big_exp : exp_down) : (exp_raised ? exp_up : big_exp);

  assign overflow = exp_raised & (big_exp == 8'hfe);

endmodule

// ----------------------------------------------------------------------------
// are_fadd_near.sv  Near path of the FP32 adder, anticipated normalization
// ----------------------------------------------------------------------------

module are_fadd_near (
  input  logic [24:0] minuend,
  input  logic [24:0] subtrahend,
  input  logic [7:0]  big_exp,
  output logic        positive,
  output logic [1:0]  diff_top,
  output logic [22:0] frac,
  output logic [7:0]  exp,
  output logic        underflow
);

  // ==========================================================================
  // Difference
  // ==========================================================================

  // minuend - subtrahend is sum + 1 when positive, otherwise the inverted
  // sum is the magnitude
  logic [25:0] sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] sum_plus_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] diff;

  are_compound_adder #(
    .WIDTH (25)
  ) u_adder (
    .x            (minuend),
    .y            (~subtrahend),
    .sum          (sum),
    .sum_plus_one (sum_plus_one)
  );

  assign positive = sum[25];
  assign diff     = positive ? sum_plus_one[24:0] : ~sum[24:0];
  assign diff_top = diff[24:23];

  // ==========================================================================
  // Leading zero anticipation
  // ==========================================================================

  // The indicator works on the operands beside the adder. A sign bit is added
  // on top and the carry-in of the subtraction as an extra bit below. Its
  // leading one lies at the leading one of the difference or one place above,
  // so the shift is at most one short. Only a difference of -1 marks the extra
  // bit, so that bit is folded into bit 0 of the difference.
  logic [26:0] operand_x;
  logic [26:0] operand_y;
  logic [25:0] both_one;
  logic [25:0] both_zero;
  logic [25:0] transfer_up;
  logic [25:0] both_one_down;
  logic [25:0] both_zero_down;
  logic [25:0] indicator;
  logic [4:0]  predicted;

  assign operand_x      = {1'b0, minuend, 1'b1};
  assign operand_y      = {1'b1, ~subtrahend, 1'b1};
  assign transfer_up    = operand_x[26:1] ^ operand_y[26:1];
  assign both_one       = operand_x[25:0] & operand_y[25:0];
  assign both_zero      = ~(operand_x[25:0] | operand_y[25:0]);
  assign both_one_down  = {both_one[24:0], 1'b0};
  assign both_zero_down = {both_zero[24:0], 1'b1};

  assign indicator = (transfer_up & ((both_one & ~both_zero_down) | (both_zero & ~both_one_down)))
                   | (~transfer_up & ((both_zero & ~both_zero_down) | (both_one & ~both_one_down)));

  are_leading_zeros u_count (
    .value ({indicator[25:2], indicator[1] | indicator[0], 7'h7f}),
    .count (predicted)
  );

  // ==========================================================================
  // Normalization, high shift bits first, then the one-place correction
  // ==========================================================================

  logic [24:0] stage [6];
  logic        correction;

  assign stage[0] = diff;

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage[k+1] = predicted[4-k] ? (stage[k] << (16 >> k)) : stage[k];
  end

  assign correction = ~stage[5][24];
  assign frac       = correction ? stage[5][22:0] : stage[5][23:1];

  // Exponent for both outcomes of the correction, from operands that settle
  // before the count. Underflow is a compare of the count with the exponent,
  // so it does not wait for the subtraction.
  logic [7:0] big_exp_less_one;
  logic [7:0] exp_predicted;
  logic [7:0] exp_corrected;
  logic       underflow_predicted;
  logic       underflow_corrected;

  assign big_exp_less_one    = big_exp - 8'd1;
  assign exp_predicted       = big_exp - {3'd0, predicted};
  assign exp_corrected       = big_exp_less_one - {3'd0, predicted};
  assign underflow_predicted = (big_exp[7:5] == 3'd0) & (predicted >= big_exp[4:0]);
  assign underflow_corrected = (big_exp_less_one[7:5] == 3'd0) & (predicted >= big_exp_less_one[4:0]);

  assign exp       = correction ? exp_corrected : exp_predicted;
  assign underflow = correction ? underflow_corrected : underflow_predicted;

endmodule

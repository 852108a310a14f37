// ----------------------------------------------------------------------------
// are_fp32_to_bf16.sv  FP32 to BF16, round to nearest even
// ----------------------------------------------------------------------------

module are_fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        nan;
  logic        zero;
  logic        round_up;
  logic [15:0] incremented;

  assign nan         = (value[30:23] == 8'hff) & (value[22:0] != 23'd0);
  assign zero        = (value[30:23] == 8'd0);
  assign round_up    = value[15] & (value[16] | (value[14:0] != 15'd0));
  assign incremented = value[31:16] + {15'd0, round_up};

  // Rounding past the largest finite value carries into the exponent and
  // gives infinity.
  assign rounded = nan ? 16'h7fc0 : (zero ? {value[31], 15'd0} : incremented);

endmodule

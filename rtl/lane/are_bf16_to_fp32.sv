// ----------------------------------------------------------------------------
// are_bf16_to_fp32.sv  BF16 to FP32, subnormals flushed
// ----------------------------------------------------------------------------

module are_bf16_to_fp32 (
  input  logic [15:0] value,
  output logic [31:0] widened
);

  assign widened = (value[14:7] == 8'd0) ? {value[15], 31'd0} : {value, 16'd0};

endmodule

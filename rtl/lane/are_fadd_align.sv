// ----------------------------------------------------------------------------
// are_fadd_align.sv  Right alignment of a significand with sticky
// ----------------------------------------------------------------------------

module are_fadd_align (
  input  logic [23:0] significand,
  input  logic [4:0]  shift,
  output logic [25:0] aligned,
  output logic        sticky
);

  // Stages take the low shift bits first, because they settle first.
  logic [25:0] stage [6];
  logic [23:0] lost;

  assign stage[0] = {significand, 2'b00};

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage[k+1] = shift[k] ? (stage[k] >> (1 << k)) : stage[k];
  end

  // bits shifted below the round position
  logic [23:0] lost_mask;

  assign lost_mask = (shift > 5'd2) ? 24'((32'd1 << (shift - 5'd2)) - 32'd1) : 24'd0;
  assign lost      = significand & lost_mask;

  assign aligned   = stage[5];
  assign sticky    = |lost;

endmodule

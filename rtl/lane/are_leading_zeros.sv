// ----------------------------------------------------------------------------
// are_leading_zeros.sv  Leading zero count of 32 bits, tree form
// ----------------------------------------------------------------------------

module are_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count
);

  // The count is only meaningful for a nonzero value, so callers pad with ones.

  // node n of level k covers 2^k bits
  logic [15:0] found_1;
  logic [0:0]  count_1 [16];
  logic [7:0]  found_2;
  logic [1:0]  count_2 [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  found_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  count_3 [4];
  logic        found_upper;
  logic [3:0]  count_upper;
  logic [3:0]  count_lower;

  for (genvar n = 0; n < 16; n++) begin : g_pair
    assign found_1[n] = value[2*n+1] | value[2*n];
    assign count_1[n] = ~value[2*n+1];
  end

  for (genvar n = 0; n < 8; n++) begin : g_quad
    assign found_2[n] = found_1[2*n+1] | found_1[2*n];
    assign count_2[n] = found_1[2*n+1] ? {1'b0, count_1[2*n+1]} : {1'b1, count_1[2*n]};
  end

  for (genvar n = 0; n < 4; n++) begin : g_octet
    assign found_3[n] = found_2[2*n+1] | found_2[2*n];
    assign count_3[n] = found_2[2*n+1] ? {1'b0, count_2[2*n+1]} : {1'b1, count_2[2*n]};
  end

  assign found_upper = found_3[3] | found_3[2];
  assign count_upper = found_3[3] ? {1'b0, count_3[3]} : {1'b1, count_3[2]};
  assign count_lower = found_3[1] ? {1'b0, count_3[1]} : {1'b1, count_3[0]};
  assign count       = found_upper ? {1'b0, count_upper} : {1'b1, count_lower};

endmodule

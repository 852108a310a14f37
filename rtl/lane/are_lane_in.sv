// ----------------------------------------------------------------------------
// are_lane_in.sv  Lane input registers and BF16 widening
// ----------------------------------------------------------------------------

module are_lane_in (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [6:0]   in_addr,
  input  logic [127:0] in_data,
  output logic         valid_s3,
  output logic [6:0]   addr_s3,
  output logic [255:0] addend_s4
);

  // ==========================================================================
  // Input registers (end of cycle 2)
  // ==========================================================================

  // The input flops load every cycle and take no reset, so a beat in the
  // first cycle after rst_n rises is kept.
  logic [127:0] data_s3;

  always_ff @(posedge clk) begin
    valid_s3 <= in_valid;
    addr_s3  <= in_addr;
    data_s3  <= in_data;
  end

  // ==========================================================================
  // BF16 to FP32 (cycle 3)
  // ==========================================================================

  logic [255:0] addend_s3;

  for (genvar e = 0; e < 8; e++) begin : g_widen
    are_bf16_to_fp32 u_widen (
      .value   (data_s3[16*e +: 16]),
      .widened (addend_s3[32*e +: 32])
    );
  end

  logic clk_addend;

  are_clock_gate u_gate_addend (
    .clk       (clk),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .clk_gated (clk_addend)
  );

  // The low 16 bits of every widened element are zero and are removed in
  // synthesis.
  always_ff @(posedge clk_addend) begin
    addend_s4 <= addend_s3;
  end

endmodule

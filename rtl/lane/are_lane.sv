// ----------------------------------------------------------------------------
// are_lane.sv  Reduction lane, eight FP32 sums per beat
// ----------------------------------------------------------------------------

module are_lane #(
  parameter int ADDERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic [6:0]   in_addr,
  input  logic [127:0] in_data,
  input  logic         dec_accum,
  input  logic         dec_first,
  input  logic         dec_emit,
  input  logic         res_take,
  output logic         res_valid,
  output logic [127:0] res_data
);

  // The pipeline has one adder per element and no second pass over a beat,
  // so ADDERS must stay at 8.

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset and port registers
  // ==========================================================================

  // Only the result queue holds state across beats, so it alone takes the
  // reset. Beat and decision flags follow their ports, which the ingress and
  // the tracker hold low in reset. A beat in the first cycle after rst_n rises
  // is therefore taken, although the local reset ends one cycle later.
  logic reset_n;
  logic take_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    take_q  <= res_take;
  end

  // ==========================================================================
  // Cycles 2 and 3: input registers and widening
  // ==========================================================================

  logic         valid_s3;
  logic [6:0]   addr_s3;
  logic [255:0] addend_s4;

  are_lane_in u_in (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_addr   (in_addr),
    .in_data   (in_data),
    .valid_s3  (valid_s3),
    .addr_s3   (addr_s3),
    .addend_s4 (addend_s4)
  );

  // ==========================================================================
  // Beat control along the pipeline
  // ==========================================================================

  logic       valid_s4;
  logic [6:0] addr_s4;
  logic [6:0] addr_s5;
  logic [6:0] addr_s6;
  logic [6:0] addr_s7;
  logic       accum_s5;
  logic       accum_s6;
  logic       accum_s7;
  logic       emit_s5;
  logic       emit_s6;
  logic       first_s5;

  always_ff @(posedge clk) begin
    valid_s4 <= valid_s3;
    addr_s4  <= addr_s3;
    addr_s5  <= addr_s4;
    addr_s6  <= addr_s5;
    addr_s7  <= addr_s6;
    accum_s5 <= dec_accum;
    accum_s6 <= accum_s5;
    accum_s7 <= accum_s6;
    first_s5 <= dec_first;
    emit_s5  <= dec_emit;
    emit_s6  <= emit_s5;
  end

  // ==========================================================================
  // Sum memory: four macros form 128 rows of eight FP32 sums
  // ==========================================================================

  // Macro m holds elements 2m and 2m+1. The read address comes straight
  // from the port and is sampled at the end of cycle 2.
  logic [255:0] read_data;
  logic [255:0] sum_s6;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    are_sram_128x64 u_sram (
      .clk          (clk),
      .read_enable  (in_valid),
      .read_addr    (in_addr),
      .read_data    (read_data[64*m +: 64]),
      .write_enable (accum_s6),
      .write_addr   (addr_s6),
      .write_data   (sum_s6[64*m +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  logic         clk_stored;
  logic [255:0] stored_s4;

  are_clock_gate u_gate_stored (
    .clk       (clk),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .clk_gated (clk_stored)
  );

  always_ff @(posedge clk_stored) begin
    stored_s4 <= read_data;
  end

  // ==========================================================================
  // Cycle 4: bypass and addend registers
  // ==========================================================================

  logic [255:0] operand_s5;
  logic [255:0] sum_s5;

  are_lane_bypass u_bypass (
    .clk        (clk),
    .scan_en    (scan_en),
    .addr_s3    (addr_s3),
    .addr_s4    (addr_s4),
    .addr_s5    (addr_s5),
    .addr_s6    (addr_s6),
    .addr_s7    (addr_s7),
    .valid_s4   (valid_s4),
    .accum_s5   (accum_s5),
    .accum_s6   (accum_s6),
    .accum_s7   (accum_s7),
    .stored_s4  (stored_s4),
    .sum_s5     (sum_s5),
    .sum_s6     (sum_s6),
    .operand_s5 (operand_s5)
  );

  logic         clk_addend;
  logic [255:0] addend_s5;

  are_clock_gate u_gate_addend (
    .clk       (clk),
    .enable    (valid_s4),
    .scan_en   (scan_en),
    .clk_gated (clk_addend)
  );

  always_ff @(posedge clk_addend) begin
    addend_s5 <= addend_s4;
  end

  // ==========================================================================
  // Cycle 5: accumulate
  // ==========================================================================

  // A first beat adds to +0. A replay adds -0, which returns every stored
  // sum unchanged, -0 included. Both reach the adders as flags, so the
  // operand and addend registers feed the adders directly.
  logic replay_s5;

  assign replay_s5 = ~accum_s5;

  for (genvar e = 0; e < ADDERS; e++) begin : g_adder
    are_fadd u_fadd (
      .a               (operand_s5[32*e +: 32]),
      .a_is_zero       (first_s5),
      .b               (addend_s5[32*e +: 32]),
      .b_is_minus_zero (replay_s5),
      .sum             (sum_s5[32*e +: 32])
    );
  end

  logic clk_sum;

  are_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (accum_s5 | emit_s5),
    .scan_en   (scan_en),
    .clk_gated (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_s6 <= sum_s5;
  end

  // ==========================================================================
  // Cycle 6: write back, round and queue
  // ==========================================================================

  logic [127:0] result_s6;

  for (genvar e = 0; e < 8; e++) begin : g_round
    are_fp32_to_bf16 u_round (
      .value   (sum_s6[32*e +: 32]),
      .rounded (result_s6[16*e +: 16])
    );
  end

  are_result_queue #(
    .DEPTH (8),
    .WIDTH (128)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (emit_s6),
    .push_data (result_s6),
    .take      (take_q),
    .out_valid (res_valid),
    .out_data  (res_data)
  );

endmodule

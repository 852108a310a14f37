// ----------------------------------------------------------------------------
// are_lane_bypass.sv  Sum bypass from beats not yet written
// ----------------------------------------------------------------------------

module are_lane_bypass (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [6:0]   addr_s3,
  input  logic [6:0]   addr_s4,
  input  logic [6:0]   addr_s5,
  input  logic [6:0]   addr_s6,
  input  logic [6:0]   addr_s7,
  input  logic         valid_s4,
  input  logic         accum_s5,
  input  logic         accum_s6,
  input  logic         accum_s7,
  input  logic [255:0] stored_s4,
  input  logic [255:0] sum_s5,
  input  logic [255:0] sum_s6,
  output logic [255:0] operand_s5
);

  // A beat's read is sampled at the end of cycle 2 and a sum is written at
  // the end of cycle 6, so the four beats ahead of it may hold newer sums of
  // its row. Only accumulated beats count, and the newest one wins.

  // ==========================================================================
  // Older sums
  // ==========================================================================

  logic         clk_sum_s7;
  logic         clk_sum_s8;
  logic [255:0] sum_s7;
  logic [255:0] sum_s8;

  are_clock_gate u_gate_sum_s7 (
    .clk       (clk),
    .enable    (accum_s6),
    .scan_en   (scan_en),
    .clk_gated (clk_sum_s7)
  );

  are_clock_gate u_gate_sum_s8 (
    .clk       (clk),
    .enable    (accum_s7),
    .scan_en   (scan_en),
    .clk_gated (clk_sum_s8)
  );

  always_ff @(posedge clk_sum_s7) begin
    sum_s7 <= sum_s6;
  end

  always_ff @(posedge clk_sum_s8) begin
    sum_s8 <= sum_s7;
  end

  // ==========================================================================
  // Selects for beats two to four ahead (cycle 3)
  // ==========================================================================

  logic hit_two_s4;
  logic hit_three_s4;
  logic hit_four_s4;

  always_ff @(posedge clk) begin
    hit_two_s4   <= accum_s5 & (addr_s5 == addr_s3);
    hit_three_s4 <= accum_s6 & (addr_s6 == addr_s3);
    hit_four_s4  <= accum_s7 & (addr_s7 == addr_s3);
  end

  // ==========================================================================
  // Operand register (end of cycle 4)
  // ==========================================================================

  // The beat just ahead is being added in this cycle. Its sum goes straight
  // from the adders into the operand register through one 2:1 mux, whose
  // select settles early from registered addresses. This closes the
  // one-cycle loop, and the register drives nothing but the adders.
  logic [255:0] held;
  logic         loop;
  logic         clk_operand;

  always_comb begin
    if (hit_two_s4) begin
      held = sum_s6;
    end else if (hit_three_s4) begin
      held = sum_s7;
    end else if (hit_four_s4) begin
      held = sum_s8;
    end else begin
      held = stored_s4;
    end
  end

  assign loop = accum_s5 & (addr_s5 == addr_s4);

  are_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (valid_s4),
    .scan_en   (scan_en),
    .clk_gated (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_s5 <= loop ? sum_s5 : held;
  end

endmodule

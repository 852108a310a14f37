// ----------------------------------------------------------------------------
// are_trk_timers.sv  Per-slot timeout counters
// ----------------------------------------------------------------------------

module are_trk_timers (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [23:0] timeout,
  input  logic [31:0] run,
  input  logic [31:0] restart,
  output logic [31:0] reached
);

  // The counts take no reset. Every timer is restarted when the
  // configuration arrives after a core reset, and none runs before that.
  for (genvar s = 0; s < 32; s++) begin : g_timer
    logic        clk_timer;
    logic [23:0] count;

    are_clock_gate u_gate_timer (
      .clk       (clk),
      .enable    (run[s] | restart[s]),
      .scan_en   (scan_en),
      .clk_gated (clk_timer)
    );

    always_ff @(posedge clk_timer) begin
      if (restart[s]) begin
        count <= 24'd0;
      end else begin
        count <= count + 24'd1;
      end
    end

    // A lowered TIMEOUT ends a timer that has already counted past it.
    assign reached[s] = count >= timeout;
  end

endmodule

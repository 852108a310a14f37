// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Behavioural model of the kit clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // enable latch, open while the clock is low
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

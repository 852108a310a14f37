// ----------------------------------------------------------------------------
// are_ack.sv  Parent ack input register
// ----------------------------------------------------------------------------

module are_ack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        cfg_valid,

  input  logic        ack_valid,
  input  logic [31:0] ack_data,
  output logic        ack_ready,

  output logic        tracker_ack_valid,
  output logic [31:0] tracker_ack_data
);

  logic ack_load;
  logic clk_ack;

  // The tracker takes one ack in every cycle, so ready depends on state alone.
  assign ack_load = ack_valid & ack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready         <= 1'b0;
      tracker_ack_valid <= 1'b0;
    end else begin
      ack_ready         <= port_enable & cfg_valid;
      tracker_ack_valid <= ack_load;
    end
  end

  are_clock_gate u_gate_ack (
    .clk       (clk),
    .enable    (ack_load),
    .scan_en   (scan_en),
    .clk_gated (clk_ack)
  );

  always_ff @(posedge clk_ack) begin
    tracker_ack_data <= ack_data;
  end

endmodule

// ----------------------------------------------------------------------------
// are_reset.sv  Reset synchronizers and registered reset tree
// ----------------------------------------------------------------------------

module are_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,

  output logic       port_enable,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       bridge_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       tracker_rst_n,
  output logic       apb_rst_n
);

  // Both resets are synchronized, assertion included, because the kit's scan
  // flops have no asynchronous reset. The clocks must run during reset, and a
  // pulse shorter than two cycles of its clock can be missed.

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  logic core_sync_n;

  are_sync u_sync_core (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  // Top ports close on the synchronizer output, a cycle before the registered
  // resets act, so they are quiet from the third clock edge after rst_n falls.
  assign port_enable = core_sync_n;

  // one register per partition and per top region
  always_ff @(posedge clk) begin
    west_rst_n    <= core_sync_n;
    east_rst_n    <= core_sync_n;
    bridge_rst_n  <= core_sync_n;
    lane_rst_n[0] <= core_sync_n;
    lane_rst_n[1] <= core_sync_n;
    lane_rst_n[2] <= core_sync_n;
    lane_rst_n[3] <= core_sync_n;
    tracker_rst_n <= core_sync_n;
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  are_sync u_sync_apb (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_rst_n)
  );

endmodule

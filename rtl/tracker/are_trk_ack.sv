// ----------------------------------------------------------------------------
// are_trk_ack.sv  Parent ack check and slot release
// ----------------------------------------------------------------------------

module are_trk_ack (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ack_valid,
  input  logic [31:0]  ack_data,
  input  logic [3:0]   epoch,
  input  logic [63:0]  slot_state,
  input  logic [319:0] slot_expected,

  output logic         release_valid,
  output logic [4:0]   release_slot,
  output logic [9:0]   release_seq,
  output logic         ack_event,
  output logic         bad_ack_event
);

  localparam logic [1:0] COMPLETE = 2'd2;

  // ---------------------------------------------------------------------------
  // Input register (end of cycle 1)
  // ---------------------------------------------------------------------------

  // The valid takes no reset, because the east strip register that drives
  // it is reset with this partition.
  logic        valid_q;
  logic        clk_ack;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= ack_valid;
  end

  are_clock_gate u_gate_ack (
    .clk       (clk),
    .enable    (ack_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_ack)
  );

  always_ff @(posedge clk_ack) begin
    data_q <= ack_data;
  end

  // ---------------------------------------------------------------------------
  // Check against the state flops (cycle 2)
  // ---------------------------------------------------------------------------

  logic [4:0] slot;
  logic [9:0] seq;
  logic       good;

  assign slot = data_q[4:0];
  assign seq  = data_q[14:5];
  assign good = valid_q
              & (data_q[31:19] == 13'd0)
              & (data_q[18:15] == epoch)
              & (slot_state[2*slot +: 2] == COMPLETE)
              & (slot_expected[10*slot +: 10] == seq);

  assign release_valid = good;
  assign release_slot  = slot;
  assign release_seq   = seq + 10'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_event     <= 1'b0;
      bad_ack_event <= 1'b0;
    end else begin
      ack_event     <= valid_q;
      bad_ack_event <= valid_q & ~good;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// are_trk_counters.sv  Event counters and register commands
// ----------------------------------------------------------------------------

module are_trk_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // one pulse per event, in counter order (ACCEPTED first, TIMEOUTS last)
  input  logic [11:0] count_event,

  input  logic [63:0] slot_state,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [4:0]  cmd_addr,
  input  logic [31:0] cmd_mask,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic [31:0] failed_clear
);

  localparam int COUNTERS = 12;

  localparam logic [1:0] CMD_READ          = 2'd0;
  localparam logic [1:0] CMD_FAILED_CLEAR  = 2'd1;
  localparam logic [1:0] CMD_COUNTER_CLEAR = 2'd2;

  localparam logic [4:0] ADDR_STATE_LO = 5'd0;
  localparam logic [4:0] ADDR_STATE_HI = 5'd1;
  localparam logic [4:0] ADDR_FAILED   = 5'd2;

  localparam logic [1:0] FAILED = 2'd3;

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  // The command valid takes no reset, because the bridge that drives it is
  // reset with this partition and holds it low.
  logic        command_q;
  logic        clk_command;
  logic [1:0]  kind_q;
  logic [4:0]  addr_q;
  logic [31:0] mask_q;

  always_ff @(posedge clk) begin
    command_q <= cmd_valid;
  end

  are_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (cmd_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_command)
  );

  always_ff @(posedge clk_command) begin
    kind_q <= cmd_kind;
    addr_q <= cmd_addr;
    mask_q <= cmd_mask;
  end

  logic counter_clear;

  assign counter_clear = command_q & (kind_q == CMD_COUNTER_CLEAR);
  assign failed_clear  = {32{command_q & (kind_q == CMD_FAILED_CLEAR)}} & mask_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A clear in the cycle of an event wins, so that event is not counted.
  logic [31:0] count [COUNTERS];

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        clk_count;
    logic [31:0] value;

    are_clock_gate u_gate_count (
      .clk       (clk),
      .enable    (count_event[n] | counter_clear | ~reset_n),
      .scan_en   (scan_en),
      .clk_gated (clk_count)
    );

    always_ff @(posedge clk_count) begin
      if (!reset_n || counter_clear) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[n] = value;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] failed_slots;
  logic [31:0] read_value;

  for (genvar s = 0; s < 32; s++) begin : g_failed
    assign failed_slots[s] = slot_state[2*s +: 2] == FAILED;
  end

  always_comb begin
    read_value = 32'd0;
    if (addr_q[4]) begin
      if (addr_q[3:0] < 4'(COUNTERS)) begin
        read_value = count[addr_q[3:0]];
      end
    end else if (addr_q == ADDR_STATE_LO) begin
      read_value = slot_state[31:0];
    end else if (addr_q == ADDR_STATE_HI) begin
      read_value = slot_state[63:32];
    end else if (addr_q == ADDR_FAILED) begin
      read_value = failed_slots;
    end
  end

  logic read_load;
  logic clk_read;

  assign read_load = command_q & (kind_q == CMD_READ);

  are_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );

  always_ff @(posedge clk_read) begin
    cmd_rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= command_q;
    end
  end

endmodule

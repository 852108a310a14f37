// ----------------------------------------------------------------------------
// are_trk_slots.sv  Slot states, expected sequences and timers
// ----------------------------------------------------------------------------

module are_trk_slots (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         config_start,
  input  logic         config_running,
  input  logic [23:0]  timeout,

  // timer holds
  input  logic         hold_complete,
  input  logic         hold_open,
  input  logic         credit_full,
  input  logic         resend_full,
  input  logic         scan_active,

  // changes from classification, acks, software and the expiry service
  input  logic [4:0]   class_slot,
  input  logic         class_open,
  input  logic         class_complete,
  input  logic         class_fail,
  input  logic         release_valid,
  input  logic [4:0]   release_slot,
  input  logic [31:0]  failed_clear,
  input  logic         expiry_done,
  input  logic [4:0]   expiry_done_slot,

  output logic [63:0]  slot_state,
  output logic [319:0] slot_expected,
  output logic [31:0]  slot_reset,
  output logic [31:0]  slot_changed,
  output logic [31:0]  expiry_pending,
  output logic [31:0]  credit_set
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] FAILED   = 2'd3;

  // ---------------------------------------------------------------------------
  // Hold registers
  // ---------------------------------------------------------------------------

  // Both holds come from reset top flops, so they take no reset here.
  logic hold_complete_q;
  logic hold_open_q;
  logic timers_on;

  always_ff @(posedge clk) begin
    hold_complete_q <= hold_complete;
    hold_open_q     <= hold_open;
  end

  assign timers_on = config_running & (timeout != 24'd0);

  // ---------------------------------------------------------------------------
  // Timers
  // ---------------------------------------------------------------------------

  logic [31:0] timer_run;
  logic [31:0] timer_restart;
  logic [31:0] timer_reached;

  are_trk_timers u_timers (
    .clk     (clk),
    .scan_en (scan_en),
    .timeout (timeout),
    .run     (timer_run),
    .restart (timer_restart),
    .reached (timer_reached)
  );

  // ---------------------------------------------------------------------------
  // Check enable
  // ---------------------------------------------------------------------------

  // Checks start after three edges of reset. Every flop may start from any
  // value, and the first two low edges of the local reset can come from the
  // top's reset register and this one alone, before the partitions that
  // drive the tracker have been reset.
  logic [1:0] reset_low;
  logic       reset_seen;

  initial begin
    reset_low  = 2'b00;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_low <= {reset_low[0], ~reset_n};
    if (reset_low == 2'b11 && !reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-slot state
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic [1:0] state;
    logic [9:0] expected;
    logic       pending;
    logic       change_q;
    logic       here;
    logic       released;
    logic       cleared;
    logic       opened;
    logic       completed;
    logic       failed;
    logic       change_early;
    logic       change;
    logic       held;
    logic       expire;
    logic       served;

    assign here         = class_slot == 5'(s);
    assign released     = release_valid & (release_slot == 5'(s));
    assign cleared      = failed_clear[s] & (state == FAILED);
    assign opened       = class_open & here;
    assign completed    = class_complete & here;
    assign failed       = class_fail & here;
    assign change_early = released | cleared | opened;
    assign change       = change_early | completed | failed;
    assign served       = expiry_done & (expiry_done_slot == 5'(s));

    // timer
    always_comb begin
      case (state)
        FREE:     held = credit_full;
        OPEN:     held = resend_full | scan_active | hold_open_q;
        COMPLETE: held = hold_complete_q;
        default:  held = 1'b1;
      endcase
    end

    // Completion and failure come late in the cycle, from the macro reads, so
    // they restart the timer one cycle later, and no expiry is taken in that
    // cycle. An expiry in their own cycle is dropped through the pending bit.
    assign timer_run[s]     = timers_on & ~held & ~pending;
    assign expire           = timer_run[s] & timer_reached[s] & ~change_early & ~change_q;
    assign timer_restart[s] = change_q | expire | config_start;

    // state and expiry service
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state    <= FREE;
        pending  <= 1'b0;
        change_q <= 1'b0;
      end else begin
        if (released || cleared) begin
          state <= FREE;
        end else if (completed) begin
          state <= COMPLETE;
        end else if (failed) begin
          state <= FAILED;
        end else if (opened) begin
          state <= OPEN;
        end
        pending  <= ~change & ((pending & ~served) | (expire & (state != FREE)));
        change_q <= change;
      end
    end

    // expected sequence
    logic clk_expected;

    are_clock_gate u_gate_expected (
      .clk       (clk),
      .enable    (released | ~reset_n),
      .scan_en   (scan_en),
      .clk_gated (clk_expected)
    );

    always_ff @(posedge clk_expected) begin
      if (!reset_n) begin
        expected <= 10'd0;
      end else begin
        expected <= expected + 10'd1;
      end
    end

    assign slot_state[2*s +: 2]      = state;
    assign slot_expected[10*s +: 10] = expected;
    assign slot_reset[s]             = released | cleared;
    assign slot_changed[s]           = change_q;
    assign expiry_pending[s]         = pending;
    assign credit_set[s]             = (expire & (state == FREE)) | cleared | config_start;

    // Releases and software clears act on COMPLETE and FAILED slots, which
    // classification leaves alone.
    always @(posedge clk) begin
      if (reset_seen && reset_n) begin
        assert (!((released || cleared) && (opened || completed || failed)));
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// are_trk_timeout.sv  Expiry service: replays and resend scans
// ----------------------------------------------------------------------------

module are_trk_timeout (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [31:0]  expiry_pending,
  input  logic [63:0]  slot_state,
  input  logic [319:0] slot_expected,
  input  logic [31:0]  slot_changed,

  output logic         pb_valid,
  output logic [1:0]   pb_kind,
  output logic [4:0]   pb_slot,
  input  logic         pb_done,

  // decision of the first pseudo-beat, classified in this cycle
  input  logic         expiry_first,
  input  logic         expiry_act,
  output logic [9:0]   job_seq,
  output logic         job_act,
  output logic         scan_active,

  input  logic         resend_busy,
  output logic         resend_enable,
  output logic [4:0]   resend_slot,
  output logic [9:0]   resend_seq,

  output logic         expiry_done,
  output logic [4:0]   expiry_done_slot
);

  localparam logic [1:0] COMPLETE = 2'd2;

  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_SCAN   = 2'd2;

  typedef enum logic [1:0] {
    J_IDLE,
    J_INJECT,
    J_SEND
  } job_state_t;

  // ---------------------------------------------------------------------------
  // Choice of the next expiry
  // ---------------------------------------------------------------------------

  // lowest pending slot first; a slot's timer holds while it is pending, so
  // every pending expiry is reached within 32 services
  logic       any_pending;
  logic [4:0] first_pending;

  are_trk_first_set u_first_pending (
    .bits  (expiry_pending),
    .any   (any_pending),
    .index (first_pending)
  );

  // ---------------------------------------------------------------------------
  // Job
  // ---------------------------------------------------------------------------

  // pb_done is registered here, which puts it in the cycle in which the
  // fourth pseudo-beat is classified.
  job_state_t job_state;
  logic       done_q;
  logic [1:0] job_kind;
  logic [4:0] job_slot;
  logic       job_changed;
  logic       start;
  logic       finish;

  always_ff @(posedge clk) begin
    done_q <= pb_done;
  end

  assign start  = (job_state == J_IDLE) & any_pending;
  assign finish = ((job_state == J_INJECT) & done_q & ~((job_kind == KIND_SCAN) & job_act))
                | ((job_state == J_SEND) & ~resend_busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_state <= J_IDLE;
      pb_valid  <= 1'b0;
    end else begin
      pb_valid <= start;
      case (job_state)
        J_IDLE: begin
          if (start) begin
            job_state <= J_INJECT;
          end
        end
        J_INJECT: begin
          if (finish) begin
            job_state <= J_IDLE;
          end else if (done_q) begin
            job_state <= J_SEND;
          end
        end
        default: begin
          if (finish) begin
            job_state <= J_IDLE;
          end
        end
      endcase
    end
  end

  // A slot that changes state during its job has been served by the change,
  // and its pending bit may already stand for its new state.
  always_ff @(posedge clk) begin
    if (start) begin
      job_slot    <= first_pending;
      job_kind    <= (slot_state[2*first_pending +: 2] == COMPLETE) ? KIND_REPLAY : KIND_SCAN;
      job_seq     <= slot_expected[10*first_pending +: 10];
      job_changed <= 1'b0;
      job_act     <= 1'b0;
    end else begin
      job_changed <= job_changed | slot_changed[job_slot];
      if (expiry_first) begin
        job_act <= expiry_act;
      end
    end
  end

  assign pb_kind          = job_kind;
  assign pb_slot          = job_slot;
  assign scan_active      = (job_state != J_IDLE) & (job_kind == KIND_SCAN);
  assign resend_enable    = job_state == J_SEND;
  assign resend_slot      = job_slot;
  assign resend_seq       = job_seq;
  assign expiry_done      = finish & ~job_changed;
  assign expiry_done_slot = job_slot;

  // ---------------------------------------------------------------------------
  // Assertions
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

  always @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(done_q && job_state != J_INJECT));
      assert (!(expiry_first && job_state != J_INJECT));
      assert (!(pb_valid && job_state != J_INJECT));
    end
  end

endmodule

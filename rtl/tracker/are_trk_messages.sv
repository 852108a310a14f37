// ----------------------------------------------------------------------------
// are_trk_messages.sv  Credits, resend requests and message tokens
// ----------------------------------------------------------------------------

module are_trk_messages (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [3:0]   epoch,
  input  logic [319:0] slot_expected,

  // release credit, sent at once when a credit entry is free
  input  logic         release_valid,
  input  logic [4:0]   release_slot,
  input  logic [9:0]   release_seq,

  // pending credits, set by expiry, software clear and reset end, and
  // dropped when the slot opens
  input  logic [31:0]  credit_set,
  input  logic         class_open,
  input  logic [4:0]   class_slot,

  // missing children of the scanned rows, then the requests
  input  logic         scan_load,
  input  logic [1:0]   scan_beat,
  input  logic [31:0]  scan_missing,
  input  logic         resend_enable,
  input  logic [4:0]   resend_slot,
  input  logic [9:0]   resend_seq,
  output logic         resend_busy,

  output logic         credit_full,
  output logic         resend_full,
  output logic         credit_event,
  output logic         resend_event,

  output logic         msg_valid,
  output logic [31:0]  msg_data,
  input  logic         msg_credit_free,
  input  logic         msg_resend_free
);

  localparam logic [1:0] KIND_CREDIT = 2'd1;
  localparam logic [1:0] KIND_RESEND = 2'd2;

  // one token per entry of the top's credit and resend queues
  localparam logic [3:0] TOKENS = 4'd8;

  // ---------------------------------------------------------------------------
  // Tokens
  // ---------------------------------------------------------------------------

  // The free pulses take no reset, because the queues that drive them are
  // reset with this partition and hold them low.
  logic       credit_free_q;
  logic       resend_free_q;
  logic [3:0] credit_tokens;
  logic [3:0] resend_tokens;
  logic       send_credit;
  logic       send_resend;

  always_ff @(posedge clk) begin
    credit_free_q <= msg_credit_free;
    resend_free_q <= msg_resend_free;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_tokens <= TOKENS;
      resend_tokens <= TOKENS;
    end else begin
      credit_tokens <= credit_tokens - 4'(send_credit) + 4'(credit_free_q);
      resend_tokens <= resend_tokens - 4'(send_resend) + 4'(resend_free_q);
    end
  end

  assign credit_full = credit_tokens == 4'd0;
  assign resend_full = resend_tokens == 4'd0;

  // ---------------------------------------------------------------------------
  // Pending credits
  // ---------------------------------------------------------------------------

  // The next pending credit is chosen a cycle ahead and registered, which
  // keeps the choice out of the path from the slot flops to the message.
  // The candidate of this cycle is left out of the next choice, so a credit
  // that waits for a token does not hold up the others.
  logic [31:0] credit_pending;
  logic [31:0] credit_drop;
  logic [31:0] candidate_bit;
  logic        candidate_any;
  logic [4:0]  candidate_first;
  logic        candidate_valid;
  logic [4:0]  candidate_slot;
  logic        candidate_opens;
  logic        release_sent;
  logic        credit_taken;
  logic [31:0] credit_sent;
  logic [31:0] release_held;

  // The slot decodes compare under their valid instead of shifting. The ack
  // and beat slots are unknown until the first ack and beat after reset, and
  // a shift by an unknown amount gives X in four-state simulation.
  for (genvar s = 0; s < 32; s++) begin : g_decode
    assign credit_drop[s]   = class_open & (class_slot == 5'(s));
    assign candidate_bit[s] = candidate_valid & (candidate_slot == 5'(s));
    assign credit_sent[s]   = credit_taken & (candidate_slot == 5'(s));
    assign release_held[s]  = release_valid & ~release_sent & (release_slot == 5'(s));
  end

  are_trk_first_set u_credit_first (
    .bits  (credit_pending & ~candidate_bit),
    .any   (candidate_any),
    .index (candidate_first)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_any;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= candidate_first;
  end

  // a slot that opens in this cycle sends no credit
  assign candidate_opens = class_open & (class_slot == candidate_slot);

  // A new reason to send wins over the credit leaving in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pending <= 32'd0;
    end else begin
      credit_pending <= (credit_pending & ~credit_sent & ~credit_drop) | credit_set | release_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Resend job
  // ---------------------------------------------------------------------------

  // Missing beats per child, one vector per scanned row. The requests leave
  // lowest child first, one per cycle, once all four rows have been read.
  logic [31:0] missing [4];
  logic [31:0] child_missing;
  logic [4:0]  child_first;
  logic        resend_taken;
  logic [3:0]  child_beats;

  assign child_missing = missing[0] | missing[1] | missing[2] | missing[3];

  are_trk_first_set u_child_first (
    .bits  (child_missing),
    .any   (resend_busy),
    .index (child_first)
  );

  // The gates open whenever a request could leave, without the release that
  // may win the cycle. It comes from the ack check and was too late for the
  // gate enable, so the rows hold under their own select instead.
  logic resend_ready;

  assign resend_ready = resend_enable & resend_busy & ~resend_full;

  for (genvar b = 0; b < 4; b++) begin : g_missing
    logic        clk_missing;
    logic        load;
    logic [31:0] children;

    assign load = scan_load & (scan_beat == 2'(b));

    are_clock_gate u_gate_missing (
      .clk       (clk),
      .enable    (load | resend_ready | ~reset_n),
      .scan_en   (scan_en),
      .clk_gated (clk_missing)
    );

    always_ff @(posedge clk_missing) begin
      if (!reset_n) begin
        children <= 32'd0;
      end else if (load) begin
        children <= scan_missing;
      end else if (resend_taken) begin
        children <= children & ~({31'd0, 1'b1} << child_first);
      end
    end

    assign missing[b]     = children;
    assign child_beats[b] = children[child_first];
  end

  // ---------------------------------------------------------------------------
  // Choice: release credit, resend request, pending credit
  // ---------------------------------------------------------------------------

  // A release goes first, so that its credit is registered for the message
  // queue in the cycle after the ack was checked.
  //
  // A ready resend request goes ahead of a pending credit. At a short TIMEOUT
  // the FREE expiries set pending credits faster than the port sends them,
  // and a request behind them would hold its scan, and so the whole expiry
  // service, until TIMEOUT changes.
  assign release_sent = release_valid & ~credit_full;
  assign resend_taken = ~release_sent & resend_ready;
  assign credit_taken = ~release_sent & ~resend_ready & candidate_valid & credit_pending[candidate_slot]
                      & ~candidate_opens & ~credit_full;

  assign send_credit = release_sent | credit_taken;
  assign send_resend = resend_taken;

  logic [31:0] message;

  always_comb begin
    message        = 32'd0;
    message[29:26] = epoch;
    if (release_sent) begin
      message[1:0]  = KIND_CREDIT;
      message[6:2]  = release_slot;
      message[16:7] = release_seq;
    end else if (resend_ready) begin
      message[1:0]   = KIND_RESEND;
      message[6:2]   = resend_slot;
      message[16:7]  = resend_seq;
      message[21:17] = child_first;
      message[25:22] = child_beats;
    end else begin
      message[1:0]  = KIND_CREDIT;
      message[6:2]  = candidate_slot;
      message[16:7] = slot_expected[10*candidate_slot +: 10];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic clk_message;

  are_clock_gate u_gate_message (
    .clk       (clk),
    .enable    (send_credit | send_resend),
    .scan_en   (scan_en),
    .clk_gated (clk_message)
  );

  always_ff @(posedge clk_message) begin
    msg_data <= message;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msg_valid    <= 1'b0;
      credit_event <= 1'b0;
      resend_event <= 1'b0;
    end else begin
      msg_valid    <= send_credit | send_resend;
      credit_event <= send_credit;
      resend_event <= send_resend;
    end
  end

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
      assert (credit_tokens <= TOKENS);
      assert (resend_tokens <= TOKENS);
      assert (!(scan_load && resend_busy && scan_beat == 2'd0));
    end
  end

endmodule

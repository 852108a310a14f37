// ----------------------------------------------------------------------------
// are_trk_classify.sv  Bitmap and context pipeline, classification
// ----------------------------------------------------------------------------

module are_trk_classify (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_malformed,
  input  logic [4:0]   in_slot,
  input  logic [1:0]   in_beat,
  input  logic [4:0]   in_child,
  input  logic [9:0]   in_seq,
  input  logic [3:0]   in_epoch,

  input  logic [31:0]  child_mask,
  input  logic [3:0]   epoch,
  input  logic [2:0]   replay_limit,

  input  logic [63:0]  slot_state,
  input  logic [319:0] slot_expected,
  input  logic [31:0]  slot_reset,
  input  logic [9:0]   job_seq,
  input  logic         job_act,

  output logic         dec_accum,
  output logic         dec_first,
  output logic         dec_emit,
  output logic         nores,
  output logic         header_push,
  output logic [24:0]  header_data,

  output logic [4:0]   class_slot,
  output logic         class_open,
  output logic         class_complete,
  output logic         class_fail,

  output logic         expiry_first,
  output logic         expiry_act,
  output logic         scan_load,
  output logic [1:0]   scan_beat,
  output logic [31:0]  scan_missing,

  // TIMEOUTS, REPLAYS, RESULTS, MALFORMED, STRAY, STALE, DUPLICATE, ACCEPTED
  output logic [7:0]   class_event
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;

  localparam logic [1:0] KIND_BEAT   = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_SCAN   = 2'd2;

  // ---------------------------------------------------------------------------
  // Cycle 2: macro reads and input registers
  // ---------------------------------------------------------------------------

  // Both reads are sampled at the end of cycle 2 with the address straight
  // from the ports. The bitmap sits in bits [31:0] of its row. The context
  // holds sequence [9:0], mask [41:10], parent-ack flag [42] and replay
  // count [45:43], and is always written whole from the stage that carries
  // its current value.
  logic [63:0] bitmap_read;
  logic [45:0] context_read;
  logic        bitmap_write;
  logic        context_write;
  logic        complete_s4;
  logic [3:0]  beat_bit_s4;
  logic [6:0]  addr_s4;
  logic [4:0]  slot_s4;
  logic [31:0] bitmap_s4;
  logic [31:0] mask_s4;
  logic [2:0]  count_s4;
  logic [9:0]  seq_s4;

  are_sram_128x64 u_bitmap (
    .clk          (clk),
    .read_enable  (in_valid),
    .read_addr    ({in_slot, in_beat}),
    .read_data    (bitmap_read),
    .write_enable (bitmap_write),
    .write_addr   (addr_s4),
    .write_data   ({32'd0, bitmap_s4}),
    .write_mask   ({32'd0, {32{1'b1}}})
  );

  are_sram_32x46 u_context (
    .clk          (clk),
    .read_enable  (in_valid),
    .read_addr    (in_slot),
    .read_data    (context_read),
    .write_enable (context_write),
    .write_addr   (slot_s4),
    .write_data   ({count_s4, 1'b0, mask_s4, seq_s4}),
    .write_mask   ({46{1'b1}})
  );

  // The valid takes no reset. The ingress register that drives it is reset
  // with this partition, and the local reset lags the port by a cycle.
  logic       valid_s3;
  logic       clk_input;
  logic [1:0] kind_s3;
  logic       malformed_s3;
  logic [4:0] slot_s3;
  logic [1:0] beat_s3;
  logic [4:0] child_s3;
  logic [9:0] seq_s3;
  logic [3:0] epoch_s3;

  always_ff @(posedge clk) begin
    valid_s3 <= in_valid;
  end

  are_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_input)
  );

  always_ff @(posedge clk_input) begin
    kind_s3      <= in_kind;
    malformed_s3 <= in_malformed;
    slot_s3      <= in_slot;
    beat_s3      <= in_beat;
    child_s3     <= in_child;
    seq_s3       <= in_seq;
    epoch_s3     <= in_epoch;
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: state flops of the beat's slot and row
  // ---------------------------------------------------------------------------

  logic [6:0]   addr_s3;
  logic [1:0]   state_now;
  logic [9:0]   expected_now;
  logic [127:0] row_valid;
  logic [127:0] row_done;
  logic         row_valid_now;
  logic [3:0]   done_now;

  assign addr_s3       = {slot_s3, beat_s3};
  assign state_now     = slot_state[2*slot_s3 +: 2];
  assign expected_now  = slot_expected[10*slot_s3 +: 10];
  assign row_valid_now = row_valid[addr_s3];
  assign done_now      = row_done[4*slot_s3 +: 4];

  // ---------------------------------------------------------------------------
  // Cycle 3: bypass from the two beats ahead
  // ---------------------------------------------------------------------------

  // Each beat carries its row's bitmap and its slot's context as they stand
  // after it, accepted or not, so a match on the address alone selects the
  // newest value. The selects come from flops and settle while the macros
  // are still reading, which leaves one 2:1 multiplexer from the cycle-4
  // register back into the merge.
  logic        valid_s4;
  logic        valid_s5;
  logic [6:0]  addr_s5;
  logic [4:0]  slot_s5;
  logic [31:0] bitmap_s5;
  logic [31:0] mask_s5;
  logic [2:0]  count_s5;
  logic [9:0]  seq_s5;

  logic        hit_row_s4;
  logic        hit_row_s5;
  logic        hit_slot_s4;
  logic        hit_slot_s5;
  logic        take_stored;
  logic [31:0] bitmap_older;
  logic [31:0] bitmap_now;
  logic [31:0] mask_now;
  logic [2:0]  count_now;
  logic [9:0]  seq_now;

  assign hit_row_s4  = valid_s4 & (addr_s4 == addr_s3);
  assign hit_row_s5  = valid_s5 & (addr_s5 == addr_s3);
  assign hit_slot_s4 = valid_s4 & (slot_s4 == slot_s3);
  assign hit_slot_s5 = valid_s5 & (slot_s5 == slot_s3);

  // A row whose valid flop is clear reads as empty.
  assign take_stored  = row_valid_now & ~hit_row_s5;
  assign bitmap_older = (bitmap_s5 & {32{hit_row_s5}}) | (bitmap_read[31:0] & {32{take_stored}});
  assign bitmap_now   = hit_row_s4 ? bitmap_s4 : bitmap_older;

  always_comb begin
    if (hit_slot_s4) begin
      mask_now  = mask_s4;
      count_now = count_s4;
      seq_now   = seq_s4;
    end else if (hit_slot_s5) begin
      mask_now  = mask_s5;
      count_now = count_s5;
      seq_now   = seq_s5;
    end else begin
      mask_now  = context_read[41:10];
      count_now = context_read[45:43];
      seq_now   = context_read[9:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 3: classification of contributions
  // ---------------------------------------------------------------------------

  logic        is_beat;
  logic        epoch_ok;
  logic        seq_ok;
  logic [31:0] child_bit;
  logic        accept;
  logic        open;
  logic        duplicate;
  logic        stale;
  logic        stray;
  logic        malformed;

  assign is_beat   = valid_s3 & (kind_s3 == KIND_BEAT);
  assign epoch_ok  = epoch_s3 == epoch;
  assign seq_ok    = seq_s3 == expected_now;
  assign child_bit = {31'd0, 1'b1} << child_s3;

  always_comb begin
    accept    = 1'b0;
    open      = 1'b0;
    duplicate = 1'b0;
    stale     = 1'b0;
    stray     = 1'b0;
    malformed = 1'b0;
    if (is_beat) begin
      if (malformed_s3) begin
        malformed = 1'b1;
      end else if (!epoch_ok) begin
        stale = 1'b1;
      end else begin
        case (state_now)
          FREE: begin
            if (!seq_ok) begin
              stale = 1'b1;
            end else if (!child_mask[child_s3]) begin
              stray = 1'b1;
            end else begin
              accept = 1'b1;
              open   = 1'b1;
            end
          end
          OPEN: begin
            if (!seq_ok) begin
              stale = 1'b1;
            end else if (!mask_now[child_s3]) begin
              stray = 1'b1;
            end else if (bitmap_now[child_s3]) begin
              duplicate = 1'b1;
            end else begin
              accept = 1'b1;
            end
          end
          COMPLETE: begin
            if (seq_ok) begin
              duplicate = 1'b1;
            end else begin
              stale = 1'b1;
            end
          end
          default: begin
            stale = 1'b1;
          end
        endcase
      end
    end
  end

  // An opening beat finds its row empty and completes it only when it is
  // the one child of CHILD_MASK. Both compares run side by side, so the
  // open decision selects at the end.
  logic [31:0] mask_use;
  logic [31:0] merged;
  logic        full_if_open;
  logic        full_if_held;
  logic        row_complete;
  logic        slot_complete;
  logic [3:0]  beat_bit;
  logic        row_empty;
  logic [3:0]  done_seen;

  assign mask_use      = open ? child_mask : mask_now;
  assign merged        = bitmap_now | child_bit;
  assign full_if_open  = child_bit == child_mask;
  assign full_if_held  = merged == mask_now;
  assign row_complete  = accept & (open ? full_if_open : full_if_held);
  assign beat_bit      = 4'b0001 << beat_s3;
  assign row_empty     = ~row_valid_now & ~(hit_row_s4 & bitmap_write);
  assign done_seen     = done_now | (beat_bit_s4 & {4{hit_slot_s4 & complete_s4}});
  assign slot_complete = row_complete & (&(done_seen | beat_bit));

  // ---------------------------------------------------------------------------
  // Cycle 3: pseudo-beats of an expiry
  // ---------------------------------------------------------------------------

  // The first pseudo-beat reads the replay count and decides whether the
  // slot fails or acts. A slot that has left the expired state or sequence,
  // or is released in this cycle, makes the expiry come to nothing.
  logic       is_pseudo;
  logic       is_replay;
  logic       is_scan;
  logic       pseudo_first;
  logic       state_held;
  logic       live;
  logic [3:0] count_next;
  logic       fail;
  logic       act;
  logic       replay_emit;

  assign is_replay    = valid_s3 & (kind_s3 == KIND_REPLAY);
  assign is_scan      = valid_s3 & (kind_s3 == KIND_SCAN);
  assign is_pseudo    = is_replay | is_scan;
  assign pseudo_first = is_pseudo & (beat_s3 == 2'd0);
  assign state_held   = is_replay ? (state_now == COMPLETE) : (state_now == OPEN);
  assign live         = is_pseudo & state_held & (expected_now == job_seq) & ~slot_reset[slot_s3];
  assign count_next   = {1'b0, count_now} + 4'd1;
  assign fail         = pseudo_first & live & (count_next >= {1'b0, replay_limit});
  assign act          = live & (pseudo_first ? ~fail : job_act);
  assign replay_emit  = act & is_replay;

  assign expiry_first = pseudo_first;
  assign expiry_act   = act;
  assign scan_load    = act & is_scan;
  assign scan_beat    = beat_s3;
  assign scan_missing = mask_now & ~bitmap_now;

  // ---------------------------------------------------------------------------
  // State changes (this cycle) and decision (end of cycle 3)
  // ---------------------------------------------------------------------------

  logic emit;

  assign emit = row_complete | replay_emit;

  assign class_slot     = slot_s3;
  assign class_open     = open;
  assign class_complete = slot_complete;
  assign class_fail     = fail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_accum   <= 1'b0;
      dec_first   <= 1'b0;
      dec_emit    <= 1'b0;
      nores       <= 1'b0;
      class_event <= 8'd0;
    end else begin
      dec_accum   <= accept;
      dec_first   <= accept & row_empty;
      dec_emit    <= emit;
      nores       <= valid_s3 & ~emit;
      class_event <= {pseudo_first & live, replay_emit, row_complete, malformed, stray, stale, duplicate, accept};
    end
  end

  // ---------------------------------------------------------------------------
  // Row-valid and row-complete flops
  // ---------------------------------------------------------------------------

  // The flops are set from the cycle-4 stage, at the edge that writes the
  // bitmap, and the bypass covers the beat in between. A release or
  // software clear forgets the slot's four rows at once, and wins over a
  // set in the same cycle.
  assign beat_bit_s4 = 4'b0001 << addr_s4[1:0];

  for (genvar s = 0; s < 32; s++) begin : g_rows
    logic       clk_rows;
    logic       touch;
    logic [3:0] valid_bits;
    logic [3:0] done_bits;

    assign touch = bitmap_write & (slot_s4 == 5'(s));

    are_clock_gate u_gate_rows (
      .clk       (clk),
      .enable    (touch | slot_reset[s] | ~reset_n),
      .scan_en   (scan_en),
      .clk_gated (clk_rows)
    );

    always_ff @(posedge clk_rows) begin
      if (!reset_n || slot_reset[s]) begin
        valid_bits <= 4'd0;
        done_bits  <= 4'd0;
      end else begin
        valid_bits <= valid_bits | beat_bit_s4;
        done_bits  <= done_bits | (beat_bit_s4 & {4{complete_s4}});
      end
    end

    assign row_valid[4*s +: 4] = valid_bits;
    assign row_done[4*s +: 4]  = done_bits;
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: bypass stage, macro writes and result header
  // ---------------------------------------------------------------------------

  logic       clk_stage_s4;
  logic       replay_s4;
  logic [3:0] epoch_s4;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s4      <= 1'b0;
      bitmap_write  <= 1'b0;
      complete_s4   <= 1'b0;
      context_write <= 1'b0;
    end else begin
      valid_s4      <= valid_s3 & ~slot_reset[slot_s3];
      bitmap_write  <= accept;
      complete_s4   <= row_complete;
      context_write <= open | (pseudo_first & live);
    end
  end

  are_clock_gate u_gate_stage_s4 (
    .clk       (clk),
    .enable    (valid_s3),
    .scan_en   (scan_en),
    .clk_gated (clk_stage_s4)
  );

  always_ff @(posedge clk_stage_s4) begin
    addr_s4      <= addr_s3;
    bitmap_s4    <= bitmap_now | (child_bit & {32{accept}});
    mask_s4      <= mask_use;
    seq_s4       <= expected_now;
    replay_s4    <= is_replay;
    epoch_s4     <= epoch;
    if (open) begin
      count_s4 <= 3'd0;
    end else if (pseudo_first && live) begin
      count_s4 <= count_next[2:0];
    end else begin
      count_s4 <= count_now;
    end
  end

  assign slot_s4 = addr_s4[6:2];

  // ---------------------------------------------------------------------------
  // Cycle 5: second bypass stage
  // ---------------------------------------------------------------------------

  logic clk_stage_s5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4 & ~slot_reset[slot_s4];
    end
  end

  are_clock_gate u_gate_stage_s5 (
    .clk       (clk),
    .enable    (valid_s4),
    .scan_en   (scan_en),
    .clk_gated (clk_stage_s5)
  );

  always_ff @(posedge clk_stage_s5) begin
    addr_s5   <= addr_s4;
    bitmap_s5 <= bitmap_s4;
    mask_s5   <= mask_s4;
    count_s5  <= count_s4;
    seq_s5    <= seq_s4;
  end

  assign slot_s5 = addr_s5[6:2];

  // ---------------------------------------------------------------------------
  // Result header, pushed at the end of cycle 6 with the lanes' results
  // ---------------------------------------------------------------------------

  logic [24:0] header_s4;
  logic [24:0] header_s5;
  logic [24:0] header_s6;
  logic        emit_s5;
  logic        emit_s6;
  logic        clk_header_s5;
  logic        clk_header_s6;

  assign header_s4 = {epoch_s4, replay_s4 ? count_s4 : 3'd0, replay_s4, seq_s4, addr_s4[1:0], slot_s4};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      emit_s5 <= 1'b0;
      emit_s6 <= 1'b0;
    end else begin
      emit_s5 <= dec_emit;
      emit_s6 <= emit_s5;
    end
  end

  are_clock_gate u_gate_header_s5 (
    .clk       (clk),
    .enable    (dec_emit),
    .scan_en   (scan_en),
    .clk_gated (clk_header_s5)
  );

  are_clock_gate u_gate_header_s6 (
    .clk       (clk),
    .enable    (emit_s5),
    .scan_en   (scan_en),
    .clk_gated (clk_header_s6)
  );

  always_ff @(posedge clk_header_s5) begin
    header_s5 <= header_s4;
  end

  always_ff @(posedge clk_header_s6) begin
    header_s6 <= header_s5;
  end

  assign header_push = emit_s6;
  assign header_data = header_s6;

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

  // The context of an open slot carries its sequence, and an accepted beat
  // finds neither its own bit nor a bit outside the mask in its row.
  always @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(is_beat && state_now == OPEN && seq_now != expected_now));
      assert (!(accept && |(bitmap_now & child_bit)));
      assert (!(accept && |(bitmap_now & ~mask_use)));
      assert (!(open && !row_empty));
      assert (!(valid_s3 && kind_s3 == 2'd3));
    end
  end

  // upper bitmap half and parent-ack flag, never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] unused_read;
  assign unused_read = {bitmap_read[63:32], context_read[42]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

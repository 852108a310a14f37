// ----------------------------------------------------------------------------
// are_ingress.sv  Contribution input, admission and pseudo-beat injection
// ----------------------------------------------------------------------------

module are_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,
  input  logic         cfg_valid,

  input  logic         ctb_valid,
  input  logic [47:0]  ctb_hdr,
  input  logic [511:0] ctb_data,
  output logic         ctb_ready,

  output logic         in_valid,
  output logic [1:0]   in_kind,
  output logic         in_malformed,
  output logic [4:0]   in_slot,
  output logic [1:0]   in_beat,
  output logic [4:0]   in_child,
  output logic [9:0]   in_seq,
  output logic [3:0]   in_epoch,
  output logic [511:0] in_data,

  input  logic         pb_valid,
  input  logic [1:0]   pb_kind,
  input  logic [4:0]   pb_slot,
  output logic         pb_done,

  input  logic         nores,
  input  logic         result_sent,
  output logic         hold_open,
  output logic         few_free
);

  // Result entries behind the ingress: lane queue 8, skid queue 4, output
  // register 1. At full rate with a result for every beat an entry is held for
  // 9 cycles, from its ctb_ready cycle until result_sent returns it, so 13
  // entries keep 4 free and hold_complete stays low.
  localparam logic [3:0] RESULT_ENTRIES = 4'd13;
  localparam logic [3:0] FEW_ENTRIES    = 4'd4;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  logic       pseudo_slot;
  logic [1:0] pseudo_beat;
  logic       ready_late;
  logic       beat_valid;
  logic [3:0] free_count;
  logic [4:0] free_total;
  logic [3:0] free_next;
  logic       grant;
  logic       unused_grant;
  logic       admit;

  logic       pb_pending;
  logic [1:0] pb_count;

  // A cycle of ctb_ready reserves an entry whether or not a beat comes, and
  // the reservation returns a cycle later when none came. This keeps the pin's
  // ctb_valid out of the ctb_ready path.
  assign grant        = ctb_ready | pseudo_slot;
  assign unused_grant = ready_late & ~beat_valid;
  assign free_total   = {1'b0, free_count} - {4'd0, grant} + {4'd0, unused_grant} + {4'd0, nores} + {4'd0, result_sent};
  assign free_next    = free_total[3:0];
  assign admit        = port_enable & cfg_valid & (free_next != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count  <= RESULT_ENTRIES;
      ctb_ready   <= 1'b0;
      pseudo_slot <= 1'b0;
      ready_late  <= 1'b0;
      hold_open   <= 1'b0;
      few_free    <= 1'b0;
    end else begin
      free_count  <= free_next;
      ctb_ready   <= admit & ~pb_pending;
      pseudo_slot <= admit & pb_pending;
      ready_late  <= ctb_ready;
      hold_open   <= port_enable & cfg_valid & (free_next == 4'd0);
      few_free    <= free_next < FEW_ENTRIES;
    end
  end

  // ---------------------------------------------------------------------------
  // Pseudo-beat requests
  // ---------------------------------------------------------------------------

  logic [1:0] pb_kind_held;
  logic [4:0] pb_slot_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_pending <= 1'b0;
      pb_count   <= 2'd0;
    end else if (pb_valid) begin
      pb_pending <= 1'b1;
      pb_count   <= 2'd0;
    end else if (admit && pb_pending) begin
      pb_pending <= pb_count != 2'd3;
      pb_count   <= pb_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    pseudo_beat <= pb_count;
  end

  // request fields, held until the fourth pseudo-beat has left
  logic clk_request;

  are_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (pb_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_request)
  );

  always_ff @(posedge clk_request) begin
    pb_kind_held <= pb_kind;
    pb_slot_held <= pb_slot;
  end

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  logic         beat_load;
  logic         clk_beat;
  logic [47:0]  beat_hdr;
  logic [511:0] beat_data;
  logic         inject_valid;
  logic [1:0]   inject_beat;

  assign beat_load = ctb_valid & ctb_ready;

  are_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .clk_gated (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    beat_hdr  <= ctb_hdr;
    beat_data <= ctb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      inject_valid <= 1'b0;
    end else begin
      beat_valid   <= beat_load;
      inject_valid <= pseudo_slot;
    end
  end

  always_ff @(posedge clk) begin
    inject_beat <= pseudo_beat;
  end

  // ---------------------------------------------------------------------------
  // Header check and output register
  // ---------------------------------------------------------------------------

  logic out_load;
  logic clk_out;
  logic malformed;

  assign out_load  = beat_valid | inject_valid;
  assign malformed = |beat_hdr[47:26];

  are_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .clk_gated (clk_out)
  );

  // pseudo-beats carry slot, beat and kind, and zero elsewhere
  always_ff @(posedge clk_out) begin
    if (inject_valid) begin
      in_kind      <= pb_kind_held;
      in_malformed <= 1'b0;
      in_slot      <= pb_slot_held;
      in_beat      <= inject_beat;
      in_child     <= 5'd0;
      in_seq       <= 10'd0;
      in_epoch     <= 4'd0;
      in_data      <= '0;
    end else begin
      in_kind      <= 2'd0;
      in_malformed <= malformed;
      in_slot      <= beat_hdr[4:0];
      in_beat      <= beat_hdr[6:5];
      in_child     <= beat_hdr[11:7];
      in_seq       <= beat_hdr[21:12];
      in_epoch     <= beat_hdr[25:22];
      in_data      <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      pb_done  <= 1'b0;
    end else begin
      in_valid <= out_load;
      pb_done  <= inject_valid & (inject_beat == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start after two cycles of reset. Every flop may start from any
  // value, and a single low cycle of rst_n can come from its own register.
  logic reset_low;
  logic reset_seen;

  initial begin
    reset_low  = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (reset_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (free_total <= {1'b0, RESULT_ENTRIES});
      assert (!(beat_valid && inject_valid));
      assert (!(pb_valid && pb_pending));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// are_tracker.sv  Slot tracker partition
// ----------------------------------------------------------------------------

module are_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // beats and pseudo-beats from the ingress (cycle 2)
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic        in_malformed,
  input  logic [4:0]  in_slot,
  input  logic [1:0]  in_beat,
  input  logic [4:0]  in_child,
  input  logic [9:0]  in_seq,
  input  logic [3:0]  in_epoch,

  // decision to the lanes (cycle 4)
  output logic        dec_accum,
  output logic        dec_first,
  output logic        dec_emit,

  // result headers
  input  logic        res_take,
  output logic        hdr_valid,
  output logic [47:0] hdr_data,

  // admission and pseudo-beats
  output logic        nores,
  output logic        pb_valid,
  output logic [1:0]  pb_kind,
  output logic [4:0]  pb_slot,
  input  logic        pb_done,

  // child messages
  output logic        msg_valid,
  output logic [31:0] msg_data,
  input  logic        msg_credit_free,
  input  logic        msg_resend_free,

  // timer holds
  input  logic        hold_complete,
  input  logic        hold_open,

  // parent acks
  input  logic        ack_valid,
  input  logic [31:0] ack_data,

  // configuration
  input  logic        cfg_valid,
  input  logic [31:0] cfg_child_mask,
  input  logic [23:0] cfg_timeout,
  input  logic [2:0]  cfg_replay_limit,
  input  logic [3:0]  cfg_epoch,

  // register commands
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [4:0]  cmd_addr,
  input  logic [31:0] cmd_mask,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata
);

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Reset and configuration registers
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The configuration is held by the top between loads, so its copy here
  // needs no enable.
  logic [31:0] child_mask;
  logic [23:0] timeout;
  logic [2:0]  replay_limit;
  logic [3:0]  epoch;

  always_ff @(posedge clk) begin
    child_mask   <= cfg_child_mask;
    timeout      <= cfg_timeout;
    replay_limit <= cfg_replay_limit;
    epoch        <= cfg_epoch;
  end

  // Timers run and credits start once the first load after reset is here.
  logic config_loaded;
  logic config_running;
  logic config_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_loaded  <= 1'b0;
      config_running <= 1'b0;
    end else begin
      config_loaded  <= cfg_valid;
      config_running <= config_loaded;
    end
  end

  assign config_start = config_loaded & ~config_running;

  // ---------------------------------------------------------------------------
  // Slot states, sequences and timers
  // ---------------------------------------------------------------------------

  logic [63:0]  slot_state;
  logic [319:0] slot_expected;
  logic [31:0]  slot_reset;
  logic [31:0]  slot_changed;
  logic [31:0]  expiry_pending;
  logic [31:0]  credit_set;

  logic [4:0]   class_slot;
  logic         class_open;
  logic         class_complete;
  logic         class_fail;

  logic         release_valid;
  logic [4:0]   release_slot;
  logic [9:0]   release_seq;

  logic [31:0]  failed_clear;
  logic         credit_full;
  logic         resend_full;
  logic         scan_active;
  logic         expiry_done;
  logic [4:0]   expiry_done_slot;

  are_trk_slots u_slots (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .config_start     (config_start),
    .config_running   (config_running),
    .timeout          (timeout),
    .hold_complete    (hold_complete),
    .hold_open        (hold_open),
    .credit_full      (credit_full),
    .resend_full      (resend_full),
    .scan_active      (scan_active),
    .class_slot       (class_slot),
    .class_open       (class_open),
    .class_complete   (class_complete),
    .class_fail       (class_fail),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .failed_clear     (failed_clear),
    .expiry_done      (expiry_done),
    .expiry_done_slot (expiry_done_slot),
    .slot_state       (slot_state),
    .slot_expected    (slot_expected),
    .slot_reset       (slot_reset),
    .slot_changed     (slot_changed),
    .expiry_pending   (expiry_pending),
    .credit_set       (credit_set)
  );

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------

  logic        header_push;
  logic [24:0] header_data;
  logic [9:0]  job_seq;
  logic        job_act;
  logic        expiry_first;
  logic        expiry_act;
  logic        scan_load;
  logic [1:0]  scan_beat;
  logic [31:0] scan_missing;
  logic [7:0]  class_event;

  are_trk_classify u_classify (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_malformed   (in_malformed),
    .in_slot        (in_slot),
    .in_beat        (in_beat),
    .in_child       (in_child),
    .in_seq         (in_seq),
    .in_epoch       (in_epoch),
    .child_mask     (child_mask),
    .epoch          (epoch),
    .replay_limit   (replay_limit),
    .slot_state     (slot_state),
    .slot_expected  (slot_expected),
    .slot_reset     (slot_reset),
    .job_seq        (job_seq),
    .job_act        (job_act),
    .dec_accum      (dec_accum),
    .dec_first      (dec_first),
    .dec_emit       (dec_emit),
    .nores          (nores),
    .header_push    (header_push),
    .header_data    (header_data),
    .class_slot     (class_slot),
    .class_open     (class_open),
    .class_complete (class_complete),
    .class_fail     (class_fail),
    .expiry_first   (expiry_first),
    .expiry_act     (expiry_act),
    .scan_load      (scan_load),
    .scan_beat      (scan_beat),
    .scan_missing   (scan_missing),
    .class_event    (class_event)
  );

  are_trk_header_queue u_header_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (header_push),
    .push_header (header_data),
    .res_take    (res_take),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data)
  );

  // ---------------------------------------------------------------------------
  // Expiry service
  // ---------------------------------------------------------------------------

  logic       resend_enable;
  logic       resend_busy;
  logic [4:0] resend_slot;
  logic [9:0] resend_seq;

  are_trk_timeout u_timeout (
    .clk              (clk),
    .reset_n          (reset_n),
    .expiry_pending   (expiry_pending),
    .slot_state       (slot_state),
    .slot_expected    (slot_expected),
    .slot_changed     (slot_changed),
    .pb_valid         (pb_valid),
    .pb_kind          (pb_kind),
    .pb_slot          (pb_slot),
    .pb_done          (pb_done),
    .expiry_first     (expiry_first),
    .expiry_act       (expiry_act),
    .job_seq          (job_seq),
    .job_act          (job_act),
    .scan_active      (scan_active),
    .resend_busy      (resend_busy),
    .resend_enable    (resend_enable),
    .resend_slot      (resend_slot),
    .resend_seq       (resend_seq),
    .expiry_done      (expiry_done),
    .expiry_done_slot (expiry_done_slot)
  );

  // ---------------------------------------------------------------------------
  // Acks
  // ---------------------------------------------------------------------------

  logic ack_event;
  logic bad_ack_event;

  are_trk_ack u_ack (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .epoch         (epoch),
    .slot_state    (slot_state),
    .slot_expected (slot_expected),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_seq   (release_seq),
    .ack_event     (ack_event),
    .bad_ack_event (bad_ack_event)
  );

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  logic credit_event;
  logic resend_event;

  are_trk_messages u_messages (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .slot_expected   (slot_expected),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_seq     (release_seq),
    .credit_set      (credit_set),
    .class_open      (class_open),
    .class_slot      (class_slot),
    .scan_load       (scan_load),
    .scan_beat       (scan_beat),
    .scan_missing    (scan_missing),
    .resend_enable   (resend_enable),
    .resend_slot     (resend_slot),
    .resend_seq      (resend_seq),
    .resend_busy     (resend_busy),
    .credit_full     (credit_full),
    .resend_full     (resend_full),
    .credit_event    (credit_event),
    .resend_event    (resend_event),
    .msg_valid       (msg_valid),
    .msg_data        (msg_data),
    .msg_credit_free (msg_credit_free),
    .msg_resend_free (msg_resend_free)
  );

  // ---------------------------------------------------------------------------
  // Counters and register commands
  // ---------------------------------------------------------------------------

  logic [11:0] count_event;

  // ACCEPTED to REPLAYS, RESENDS, CREDITS, ACKS, BAD_ACKS, TIMEOUTS
  assign count_event = {class_event[7], bad_ack_event, ack_event, credit_event, resend_event, class_event[6:0]};

  are_trk_counters u_counters (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .count_event  (count_event),
    .slot_state   (slot_state),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_addr     (cmd_addr),
    .cmd_mask     (cmd_mask),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .failed_clear (failed_clear)
  );

endmodule

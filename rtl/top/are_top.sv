// ----------------------------------------------------------------------------
// are_top.sv  Allreduce reliability engine, top level
// ----------------------------------------------------------------------------

module are_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // west: port crossbar
  input  logic         ctb_valid,
  input  logic [47:0]  ctb_hdr,
  input  logic [511:0] ctb_data,
  output logic         ctb_ready,
  output logic         cmsg_valid,
  output logic [31:0]  cmsg_data,
  input  logic         cmsg_ready,

  // east: uplink
  output logic         res_valid,
  output logic [47:0]  res_hdr,
  output logic [511:0] res_data,
  input  logic         res_ready,
  input  logic         ack_valid,
  input  logic [31:0]  ack_data,
  output logic         ack_ready,

  // north: APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // scan
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       port_enable;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       bridge_rst_n;
  logic [3:0] lane_rst_n;
  logic       tracker_rst_n;
  logic       apb_rst_n;

  are_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .port_enable   (port_enable),
    .west_rst_n    (west_rst_n),
    .east_rst_n    (east_rst_n),
    .bridge_rst_n  (bridge_rst_n),
    .lane_rst_n    (lane_rst_n),
    .tracker_rst_n (tracker_rst_n),
    .apb_rst_n     (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains 0 to 15 run through the lanes (four each), 16 to 19 through the
  // tracker, 20 to 23 are the top's core chains and 24 its APB chain. The
  // top's own five are stitched by the flow.
  logic [19:0] partition_scan_out;

  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[24:20];
  assign scan_out    = {5'd0, partition_scan_out};

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic         cfg_valid;
  logic         in_valid;
  logic [1:0]   in_kind;
  logic         in_malformed;
  logic [4:0]   in_slot;
  logic [1:0]   in_beat;
  logic [4:0]   in_child;
  logic [9:0]   in_seq;
  logic [3:0]   in_epoch;
  logic [511:0] in_data;
  logic         pb_valid;
  logic [1:0]   pb_kind;
  logic [4:0]   pb_slot;
  logic         pb_done;
  logic         nores;
  logic         result_sent;
  logic         hold_open;
  logic         few_free;

  are_ingress u_ingress (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .scan_en      (scan_en),
    .port_enable  (port_enable),
    .cfg_valid    (cfg_valid),
    .ctb_valid    (ctb_valid),
    .ctb_hdr      (ctb_hdr),
    .ctb_data     (ctb_data),
    .ctb_ready    (ctb_ready),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_malformed (in_malformed),
    .in_slot      (in_slot),
    .in_beat      (in_beat),
    .in_child     (in_child),
    .in_seq       (in_seq),
    .in_epoch     (in_epoch),
    .in_data      (in_data),
    .pb_valid     (pb_valid),
    .pb_kind      (pb_kind),
    .pb_slot      (pb_slot),
    .pb_done      (pb_done),
    .nores        (nores),
    .result_sent  (result_sent),
    .hold_open    (hold_open),
    .few_free     (few_free)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic         dec_accum;
  logic         dec_first;
  logic         dec_emit;
  logic         res_take;
  logic [3:0]   lane_valid;
  logic [511:0] lane_data;

  are_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (partition_scan_out[3:0]),
    .in_valid  (in_valid),
    .in_addr   ({in_slot, in_beat}),
    .in_data   (in_data[127:0]),
    .dec_accum (dec_accum),
    .dec_first (dec_first),
    .dec_emit  (dec_emit),
    .res_take  (res_take),
    .res_valid (lane_valid[0]),
    .res_data  (lane_data[127:0])
  );

  are_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (partition_scan_out[7:4]),
    .in_valid  (in_valid),
    .in_addr   ({in_slot, in_beat}),
    .in_data   (in_data[255:128]),
    .dec_accum (dec_accum),
    .dec_first (dec_first),
    .dec_emit  (dec_emit),
    .res_take  (res_take),
    .res_valid (lane_valid[1]),
    .res_data  (lane_data[255:128])
  );

  are_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (partition_scan_out[11:8]),
    .in_valid  (in_valid),
    .in_addr   ({in_slot, in_beat}),
    .in_data   (in_data[383:256]),
    .dec_accum (dec_accum),
    .dec_first (dec_first),
    .dec_emit  (dec_emit),
    .res_take  (res_take),
    .res_valid (lane_valid[2]),
    .res_data  (lane_data[383:256])
  );

  are_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (partition_scan_out[15:12]),
    .in_valid  (in_valid),
    .in_addr   ({in_slot, in_beat}),
    .in_data   (in_data[511:384]),
    .dec_accum (dec_accum),
    .dec_first (dec_first),
    .dec_emit  (dec_emit),
    .res_take  (res_take),
    .res_valid (lane_valid[3]),
    .res_data  (lane_data[511:384])
  );

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------

  logic        hdr_valid;
  logic [47:0] hdr_data;
  logic        msg_valid;
  logic [31:0] msg_data;
  logic        msg_credit_free;
  logic        msg_resend_free;
  logic        hold_complete;
  logic        tracker_ack_valid;
  logic [31:0] tracker_ack_data;
  logic [31:0] cfg_child_mask;
  logic [23:0] cfg_timeout;
  logic [2:0]  cfg_replay_limit;
  logic [3:0]  cfg_epoch;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [4:0]  cmd_addr;
  logic [31:0] cmd_mask;
  logic        cmd_done;
  logic [31:0] cmd_rdata;

  are_tracker u_tracker (
    .clk              (clk),
    .rst_n            (tracker_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (partition_scan_out[19:16]),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_malformed     (in_malformed),
    .in_slot          (in_slot),
    .in_beat          (in_beat),
    .in_child         (in_child),
    .in_seq           (in_seq),
    .in_epoch         (in_epoch),
    .dec_accum        (dec_accum),
    .dec_first        (dec_first),
    .dec_emit         (dec_emit),
    .res_take         (res_take),
    .hdr_valid        (hdr_valid),
    .hdr_data         (hdr_data),
    .nores            (nores),
    .pb_valid         (pb_valid),
    .pb_kind          (pb_kind),
    .pb_slot          (pb_slot),
    .pb_done          (pb_done),
    .msg_valid        (msg_valid),
    .msg_data         (msg_data),
    .msg_credit_free  (msg_credit_free),
    .msg_resend_free  (msg_resend_free),
    .hold_complete    (hold_complete),
    .hold_open        (hold_open),
    .ack_valid        (tracker_ack_valid),
    .ack_data         (tracker_ack_data),
    .cfg_valid        (cfg_valid),
    .cfg_child_mask   (cfg_child_mask),
    .cfg_timeout      (cfg_timeout),
    .cfg_replay_limit (cfg_replay_limit),
    .cfg_epoch        (cfg_epoch),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_mask         (cmd_mask),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata)
  );

  // ---------------------------------------------------------------------------
  // Egress and acks (east)
  // ---------------------------------------------------------------------------

  are_egress u_egress (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .port_enable   (port_enable),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .res_take      (res_take),
    .res_valid     (res_valid),
    .res_hdr       (res_hdr),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .result_sent   (result_sent),
    .few_free      (few_free),
    .hold_complete (hold_complete)
  );

  are_ack u_ack (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .scan_en           (scan_en),
    .port_enable       (port_enable),
    .cfg_valid         (cfg_valid),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_ready         (ack_ready),
    .tracker_ack_valid (tracker_ack_valid),
    .tracker_ack_data  (tracker_ack_data)
  );

  // ---------------------------------------------------------------------------
  // Messages (west)
  // ---------------------------------------------------------------------------

  are_cmsg u_cmsg (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .msg_valid       (msg_valid),
    .msg_data        (msg_data),
    .msg_credit_free (msg_credit_free),
    .msg_resend_free (msg_resend_free),
    .cmsg_valid      (cmsg_valid),
    .cmsg_data       (cmsg_data),
    .cmsg_ready      (cmsg_ready)
  );

  // ---------------------------------------------------------------------------
  // APB bridge (north)
  // ---------------------------------------------------------------------------

  logic        bridge_req;
  logic [1:0]  bridge_op;
  logic [1:0]  bridge_cmd_kind;
  logic [4:0]  bridge_index;
  logic [31:0] bridge_data;
  logic [31:0] shadow_child_mask;
  logic [23:0] shadow_timeout;
  logic [2:0]  shadow_replay_limit;
  logic [3:0]  shadow_epoch;
  logic        core_ack;
  logic        core_busy;
  logic        core_link_up;
  logic [31:0] core_rdata;

  are_apb u_apb (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .scan_en             (scan_en),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .bridge_req          (bridge_req),
    .bridge_op           (bridge_op),
    .bridge_cmd_kind     (bridge_cmd_kind),
    .bridge_index        (bridge_index),
    .bridge_data         (bridge_data),
    .shadow_child_mask   (shadow_child_mask),
    .shadow_timeout      (shadow_timeout),
    .shadow_replay_limit (shadow_replay_limit),
    .shadow_epoch        (shadow_epoch),
    .core_ack            (core_ack),
    .core_busy           (core_busy),
    .core_link_up        (core_link_up),
    .core_cfg_valid      (cfg_valid),
    .core_rdata          (core_rdata)
  );

  are_cdc_core u_cdc_core (
    .clk                 (clk),
    .rst_n               (bridge_rst_n),
    .scan_en             (scan_en),
    .bridge_req          (bridge_req),
    .bridge_op           (bridge_op),
    .bridge_cmd_kind     (bridge_cmd_kind),
    .bridge_index        (bridge_index),
    .bridge_data         (bridge_data),
    .shadow_child_mask   (shadow_child_mask),
    .shadow_timeout      (shadow_timeout),
    .shadow_replay_limit (shadow_replay_limit),
    .shadow_epoch        (shadow_epoch),
    .core_ack            (core_ack),
    .core_busy           (core_busy),
    .core_link_up        (core_link_up),
    .core_rdata          (core_rdata),
    .cfg_valid           (cfg_valid),
    .cfg_child_mask      (cfg_child_mask),
    .cfg_timeout         (cfg_timeout),
    .cfg_replay_limit    (cfg_replay_limit),
    .cfg_epoch           (cfg_epoch),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_addr            (cmd_addr),
    .cmd_mask            (cmd_mask),
    .cmd_done            (cmd_done),
    .cmd_rdata           (cmd_rdata)
  );

endmodule

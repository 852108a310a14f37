{
  "top": "are_tracker",
  "files": [
    "rtl/common/are_clock_gate.sv",
    "rtl/common/are_sram_128x64.sv",
    "rtl/common/are_sram_32x46.sv",
    "rtl/tracker/are_tracker.sv",
    "rtl/tracker/are_trk_ack.sv",
    "rtl/tracker/are_trk_classify.sv",
    "rtl/tracker/are_trk_counters.sv",
    "rtl/tracker/are_trk_first_set.sv",
    "rtl/tracker/are_trk_header_queue.sv",
    "rtl/tracker/are_trk_messages.sv",
    "rtl/tracker/are_trk_slots.sv",
    "rtl/tracker/are_trk_timeout.sv",
    "rtl/tracker/are_trk_timers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "are_top_tb",
    "files": [
      "rtl/common/are_sync.sv",
      "rtl/lane/are_bf16_to_fp32.sv",
      "rtl/lane/are_compound_adder.sv",
      "rtl/lane/are_fadd.sv",
      "rtl/lane/are_fadd_align.sv",
      "rtl/lane/are_fadd_far.sv",
      "rtl/lane/are_fadd_near.sv",
      "rtl/lane/are_fp32_to_bf16.sv",
      "rtl/lane/are_lane.sv",
      "rtl/lane/are_lane_bypass.sv",
      "rtl/lane/are_lane_in.sv",
      "rtl/lane/are_leading_zeros.sv",
      "rtl/lane/are_result_queue.sv",
      "rtl/top/are_ack.sv",
      "rtl/top/are_apb.sv",
      "rtl/top/are_cdc_core.sv",
      "rtl/top/are_cmsg.sv",
      "rtl/top/are_cmsg_queue.sv",
      "rtl/top/are_egress.sv",
      "rtl/top/are_ingress.sv",
      "rtl/top/are_reset.sv",
      "rtl/top/are_top.sv",
      "tests/models/ICGx1_ASAP7_75t_R.v",
      "tb/are_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tracker",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reuse",
      "+test=backpressure",
      "+test=loss",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=replay_limit",
      "+test=errors",
      "+test=arith"
    ]
  },
  "spec": null,
  "model": "model/are_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/are_tracker/config.mk",
    "sdc": [
      "constraints/are_tracker.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

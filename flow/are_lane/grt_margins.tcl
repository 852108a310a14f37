# ----------------------------------------------------------------------------
# grt_margins.tcl  Lane repair margins at global route
# ----------------------------------------------------------------------------
# Every failing endpoint is repaired here, not the worst 5 % of placement,
# and setup to 20 ps over, because the legalization and reroute after the
# repair cost the accumulate loop 78 ps in run R15 (-14.6 ps after repair,
# -92.2 ps once rerouted). Slew is held 20 % under the limit, as in the ECO.
# Hold is repaired at the scan-hop margin here, and grt_repair.tcl raises it
# to the ports' margin on every other path.

set ::env(TNS_END_PERCENT)    100
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN)        20
set ::env(CAP_MARGIN)         10
set ::env(LANE_PORT_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(LANE_SCAN_HOLD_MARGIN)

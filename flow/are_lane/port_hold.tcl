# ----------------------------------------------------------------------------
# port_hold.tcl  Hold margin of the lane's ports on all but scan hops
# ----------------------------------------------------------------------------
# Repair runs with LANE_SCAN_HOLD_MARGIN on every path, and this pass raises
# the margin to HOLD_SLACK_MARGIN on every path that does not end on a scan
# input. A scan hop is a flop-to-flop path inside the lane on one tree, and
# with 20 ps on it nearly every hop took a hold buffer: 5,279 of the 6,963
# hold buffers of run R15 sat on scan inputs.

set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $scan_inputs

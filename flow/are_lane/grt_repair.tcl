# ----------------------------------------------------------------------------
# grt_repair.tcl  Second repair round on the rerouted lane
# ----------------------------------------------------------------------------
# The stock round repairs on the first global route and then legalizes and
# reroutes what it changed. This round repairs again on those wires, so that
# detailed routing starts from slack that the final wires keep.

estimate_parasitics -global_routing
puts [format "grt_repair: before, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(LANE_SCAN_HOLD_MARGIN) -verbose
set ::env(HOLD_SLACK_MARGIN) $::env(LANE_PORT_HOLD_MARGIN)
source $::env(LANE_PORT_HOLD_TCL)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt

estimate_parasitics -global_routing
puts [format "grt_repair: after, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

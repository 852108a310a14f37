# ----------------------------------------------------------------------------
# grt_port_hold.tcl  Port hold margin on all but scan hops, at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental

set scan_inputs [get_pins -hierarchical */SI]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(TOP_PORT_HOLD_MARGIN) -max_buffer_percent 100 -verbose
unset_path_exceptions -hold -to $scan_inputs

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_hold.rpt
estimate_parasitics -global_routing

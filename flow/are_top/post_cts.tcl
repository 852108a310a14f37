# ----------------------------------------------------------------------------
# post_cts.tcl  Budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the top's registers
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners. The top holds 4,400 scan flops among 16,000
# instances, and the shift paths between registers of different gated
# branches take more hold buffers than repair_timing's default cap of 20 %
# of the instances (RSZ-0060), so the cap is raised.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

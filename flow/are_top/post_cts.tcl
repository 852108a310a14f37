# ----------------------------------------------------------------------------
# post_cts.tcl  Budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the top's registers
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# report_place.tcl  Slack, worst paths and Vt mix of a placed level
# ----------------------------------------------------------------------------
# Run through ORFS's 'run' target, which sets the level's variables:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... RUN_SCRIPT=<this> run
# REPORT_STAGE names another stage's database (4_cts), clocks propagated.

set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set name [string map {3_place place} $stage]
set report $::env(REPORTS_DIR)/${name}_timing.rpt
set out [open $report w]

# Slack at each corner
foreach corner {slow fast} {
    puts $out [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}

# Vt mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
dict for {vt count} $counts {
    puts $out [format "%-5s %6d cells  %5.1f %%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
close $out

# Worst setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${name}_paths.rpt

puts [exec cat $report]

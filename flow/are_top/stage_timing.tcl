# ----------------------------------------------------------------------------
# stage_timing.tcl  Setup and hold of one stage, one corner, one mode
# ----------------------------------------------------------------------------
# Only one corner is loaded, so that the partitions' views keep their own
# corner's delays, and the SDC is read in a sign-off mode rather than the
# flow's.

set corner   $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Liberty of the corner, then the partitions' views of it
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach partition {are_lane are_tracker} {
    read_liberty $::env(VIEWS)/$partition.$corner.lib
}

read_db $::env(STAGE_ODB)
source $platform/setRC.tcl
if {[file exists [file rootname $::env(STAGE_ODB)].spef]} {
    read_spef [file rootname $::env(STAGE_ODB)].spef
} else {
    estimate_parasitics -placement
}
read_sdc $::env(PROJECT_SDC)

# Report
set report [open $::env(STAGE_REPORT) w]
puts $report "stage [file tail $::env(STAGE_ODB)], corner $corner, mode $::env(SIGNOFF_MODE)"
foreach {check side} {setup max hold min} {
    puts $report [format "%-5s wns %8.1f ps  tns %10.1f ps" $check \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(STAGE_REPORT)

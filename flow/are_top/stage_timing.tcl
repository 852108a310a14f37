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
source [file join [file dirname [info script]] cts_wires.tcl]

# Stage number from the database name: 4 has a tree, 5 and 6 are routed
set stage [file rootname [file tail $::env(STAGE_ODB)]]
set step 0
regexp {^(\d)_} $stage -> step

# Clocks first, propagated once the tree is built, because the estimate
# leaves the nets of an ideal clock without parasitics
read_sdc $::env(PROJECT_SDC)
if {$step >= 4} {
    set_propagated_clock [all_clocks]
}

# Parasitics: the final SPEF, an extraction of the routed wires, or an
# estimate from the placement. An extraction goes through a SPEF file,
# because timed straight after extract_parasitics the routed clock came out
# 70 to 100 ps early against the final report's SPEF.
set spef [file rootname $::env(STAGE_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$step >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(STAGE_REPORT)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Once the tree is built the budgets count from its mean arrival, which the
# SDC can measure only now that the wires are known
if {$step >= 4} {
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
}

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

# ============================================================================
# Clock tree
# ============================================================================
# Latency of clk per sink group: the top's registers, and each partition's
# clock pin plus the latency of its own tree, which its view gives as the
# earliest and latest of its sinks. Early figures carry the early derate,
# late ones the late derate, so the skew between them includes the OCV.

# Own tree of a partition from its view, {early late} in ps
proc view_tree_latency {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set latency {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"} $side]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 971 "stage_timing: no ${side}_clock_tree_path in $file"
        }
        lappend latency $value
    }
    return $latency
}

if {$step >= 4} {
    # {name early late} of each group
    set groups {}
    set early {}
    set late {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in {are_lane are_tracker}} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    lappend groups [list "top registers ([llength $late])" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    foreach inst [get_cells -filter "ref_name == are_lane || ref_name == are_tracker" *] {
        set pin [get_pins [get_full_name $inst]/clk]
        lassign [view_tree_latency $::env(VIEWS)/[get_property $inst ref_name].$corner.lib] own_early own_late
        lappend groups [list "[get_full_name $inst] (pin [format %.1f [get_property $pin arrival_max_rise]])" \
            [expr {[get_property $pin arrival_min_rise] + $own_early}] [expr {[get_property $pin arrival_max_rise] + $own_late}]]
    }

    set report [open $::env(STAGE_REPORT) a]
    puts $report "\nclk latency by sink group, rising edge, corner $corner"
    puts $report [format "%-34s %8s %8s" group early late]
    set earliest {}
    set latest {}
    foreach group $groups {
        lassign $group name group_early group_late
        puts $report [format "%-34s %8.1f %8.1f" $name $group_early $group_late]
        lappend earliest $group_early
        lappend latest $group_late
    }
    puts $report [format "%-34s %8.1f ps" "insertion (latest)" [tcl::mathfunc::max {*}$latest]]
    puts $report [format "%-34s %8.1f ps" "skew (latest - earliest)" \
        [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]]
    close $report
    report_clock_latency -clock clk -include_internal_latency -digits 1 >> $::env(STAGE_REPORT)
    report_clock_skew -include_internal_latency -digits 1 >> $::env(STAGE_REPORT)
}

# ----------------------------------------------------------------------------
# grt_port_hold.tcl  Port hold margin on all but scan hops, at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental

# The hold rounds: every path but the scan hops to TOP_PORT_HOLD_MARGIN,
# then the input ports' paths to TOP_INPUT_HOLD_MARGIN.
proc port_hold_rounds {} {
    set scan_inputs [get_pins -hierarchical */SI]
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $::env(TOP_PORT_HOLD_MARGIN) -max_buffer_percent 100 -verbose
    unset_path_exceptions -hold -to $scan_inputs

    # Paths from the input ports get TOP_INPUT_HOLD_MARGIN. Their capture
    # registers sit in the strips at the die's east and west edges, whose clock
    # leaves the detailed route made later than the estimate here: R21's top,
    # repaired to 20 ps here, read -24.2 ps of hold at FF from ctb_data into
    # u_ingress.beat_data after its route (sign-off), and the R20 trial's
    # rerouted clock reached the ingress strip 21 ps later. Every other endpoint
    # under the margin is set false for this round only, so that the margin
    # buys buffers on the input paths alone.
    set margin $::env(TOP_INPUT_HOLD_MARGIN)
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {rst_n presetn scan_en}} {
            lappend inputs $port
        }
    }
    set reached {}
    foreach path [find_timing_paths -from $inputs -path_delay min -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend reached [get_full_name [get_property $path endpoint]]
    }
    set reached [lsort -unique $reached]
    set others {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {[lsearch -sorted $reached $name] < 0} {
            lappend others $name
        }
    }
    set others [lsort -unique $others]
    utl::info FLW 930 "grt_port_hold: [llength $reached] input-port endpoints under $margin ps of hold, [llength $others] other endpoints held out of this round"
    if {[llength $reached]} {
        set held [concat [get_pins -quiet $others] [get_ports -quiet $others]]
        if {[llength $held]} {
            set_false_path -hold -to $held
        }
        repair_timing -hold -hold_margin $margin -max_buffer_percent 100 -verbose
        if {[llength $held]} {
            unset_path_exceptions -hold -to $held
        }
    }
}
port_hold_rounds

# The hold buffers of these rounds drive whole nets, some of them across a
# lane: on R25's routed top the BUFx2 hold9235 drove 181 um of M6 (net9234)
# and its far end read 377 ps at SS against the 320 ps limit. The repair
# with the wire-length bound (grt_margins.tcl) splits such nets, and since
# its repeaters can take delay out of a hold path, the hold rounds run once
# more after it.
::top_repair_design
port_hold_rounds

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_hold.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# grt_margins.tcl  Top repair margins at global route
# ----------------------------------------------------------------------------
# The stock repair at global route runs at the scan hops' margin, and
# grt_port_hold.tcl raises every other path to HOLD_SLACK_MARGIN after it,
# so that the hops' saving after the tree is not undone here.

set ::env(TOP_PORT_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)    $::env(TOP_SCAN_HOLD_MARGIN)

# Slew is held 30 % under the limit. R19's routed top, repaired here without
# a margin, had 90 pins over the limit at SS (up to 0.477 ns against 0.32),
# on the long repeater chains between the partitions, whose extracted wires
# were slower than the global route's estimate of them.
# Wire R and C of each routing layer fitted to sign-off's extraction of a
# routed top (layer_rc.tcl, written by fit_layer_rc.py). With the platform's
# values the global route's estimate of R22's top read the 132 um input net
# of ack_valid at 24.4 fF, where the extraction gives 12.6 fF, and its mean
# clock arrival at FF 48 ps late; the input-port hold round then saw +76 ps
# on ack_valid into u_ack.tracker_ack_valid, which sign-off read at -3.9 ps.
# The platform's M6 capacitance is 34 % above the fit, its M2 resistance 55 %.
source [file join [file dirname [info script]] layer_rc.tcl]

# Fanout bound for the repair at global route. R22's place-stage repair
# left one BUFx6f driving 94 scan-enable pins of the egress strip (124 fF at
# SS, 0.44 ns at the pins against 0.32 ns): the pins lie within 20 um, so no
# wire is long enough for the repair to buffer, and the repair kept the
# driver. The bound splits such nets.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]

set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN)  10

# Wire-length bound of the repair at global route. The estimate here reads
# a long net's far end at half of sign-off's figure, so the slew margin does
# not reach it: on R25's routed top the estimate gave 170 ps at place4671/A
# (net2531, a BUFx12 driving 151 um of M2 in the channel between the lane
# rows) where sign-off's extraction (5.28 kOhm, 35.6 fF) gave 361 ps against
# the 320 ps limit. A bound on each repeater's wire length holds every such
# net to a length that the extraction passes whatever the layer:
# TOP_MAX_WIRE_LENGTH um of steiner tree between repeaters. The bound is
# passed to the stock repair here and to the repair after the input-port
# hold round (grt_port_hold.tcl).
#
# A repeater that the bound adds costs delay (the resizer's own optimum for
# these buffers is 178 um). The paths from the input ports to the clock
# gates' enables and the egress skid are the top's tightest: with the bound
# on every net, R25's tree database routed to -55.3 ps at SS on
# cmsg_ready into a credit-queue gate's enable (24 endpoints below zero,
# all but two from cmsg_ready, res_ready and ack_valid), where R25 had
# +2.6 ps. The nets of paths from the input ports (less the resets and
# scan_en, whose paths the flow's constraints leave unconstrained) with less
# than TOP_WIRE_BOUND_SLACK ps of setup slack at SS stay out of the bound:
# they are held untouched during the bounded repair, and the stock repair
# and the repair of timing then treat them as in R25.
proc ::top_tight_port_nets {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {rst_n presetn scan_en}} {
            lappend inputs $port
        }
    }
    set nets {}
    foreach path [find_timing_paths -from $inputs -path_delay max \
            -slack_max $::env(TOP_WIRE_BOUND_SLACK) -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq "NULL" || $pin eq ""} continue
            if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
            # A port's pin gives no net here: the port's net bears its name
            if {[get_property $pin is_port]} {
                set net [get_nets -quiet [get_full_name $pin]]
            } else {
                set net [get_nets -quiet -of_objects $pin]
            }
            if {$net ne "" && $net ne "NULL"} {
                lappend nets [get_full_name $net]
            }
        }
    }
    return [lsort -unique $nets]
}
proc ::top_repair_design {} {
    set tight [::top_tight_port_nets]
    utl::info FLW 907 "grt_margins: [llength $tight] nets of input-port paths under $::env(TOP_WIRE_BOUND_SLACK) ps of setup held out of the wire-length bound"
    if {[llength $tight]} {
        set_dont_touch [get_nets $tight]
    }
    log_cmd repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) \
        -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    if {[llength $tight]} {
        unset_dont_touch [get_nets $tight]
        # The same nets get the stock repair, without the bound
        log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    }
}
proc ::repair_design_helper {} {
    puts "Perform buffer insertion and gate resizing..."
    ::top_repair_design
}

# The global route's repair puts buffers along long nets, some of them over
# a partition, where there are no rows; the flow's legalisation there allows
# 27 um and stopped on one such buffer (DPL-0036 on wire9039, R22; also on
# the R20 trial's ECO). It takes the placement's reach (DETAIL_PLACEMENT_ARGS
# in config.mk, which the flow does not pass to this stage): 100 um to the
# nearest strip or channel.
if {[info commands ::top_stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::top_stock_detailed_placement
    proc ::detailed_placement {args} {
        if {![llength $args]} {
            set args {-max_displacement {100 100}}
        }
        ::top_stock_detailed_placement {*}$args
    }
}

# No low-layer wires in the bands between a partition and the die edge.
# rows.tcl leaves those bands without rows, so a net that runs along one
# gets no repeater over the partition's width. R23's global route put the
# long nets across the lanes there on M2 and M4 (net5095: 137 um of M2 in
# the south band, 5.45 kOhm and 35 fF extracted, 0.40 ns at its far end at
# SS against the 0.32 ns limit; 11 of its 12 slew misses ran so). Routing
# blockages close TOP_BAND_CLOSED_LAYERS there for the global and the
# detailed route, so such a run goes on M6 (12 Ohm/um against M2's 30 to
# 40), in the band or over the partition. A region adjustment of the global
# route alone left the gcells at the die edge and across the partition's
# edge open (R24 trial: 8,900 um of M2 and M4 in the bands, net5095 again
# among them). Each blockage reaches 1 um into the partition, whose own
# obstructions close those layers there, and no partition has pins on the
# edge that faces a band. M5 stays open for the north pins.
set grt_block [ord::get_db_block]
set grt_dbu   [$grt_block getDbUnitsPerMicron]
set grt_core  [$grt_block getCoreArea]
set grt_die   [$grt_block getDieArea]
set grt_band  [expr {round($::env(TOP_MIN_ROW_BAND) * $grt_dbu)}]
set grt_reach [expr {round(1.0 * $grt_dbu)}]
set grt_tech  [ord::get_db_tech]
set grt_bands {}
foreach inst [$grt_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$grt_core yMin] < $grt_band} {
        lappend grt_bands [list [$box xMin] [$grt_die yMin] [$box xMax] [expr {[$box yMin] + $grt_reach}]]
    }
    if {[$grt_core yMax] - [$box yMax] < $grt_band} {
        lappend grt_bands [list [$box xMin] [expr {[$box yMax] - $grt_reach}] [$box xMax] [$grt_die yMax]]
    }
}
if {![llength $grt_bands]} {
    utl::error FLW 905 "grt_margins: no band between a partition and the die edge found"
}
foreach area $grt_bands {
    foreach name $::env(TOP_BAND_CLOSED_LAYERS) {
        set layer [$grt_tech findLayer $name]
        if {$layer eq "NULL"} {
            utl::error FLW 906 "grt_margins: no layer $name"
        }
        odb::dbObstruction_create $grt_block $layer {*}$area
    }
    utl::info FLW 904 [format "grt_margins: %s closed in the band %.2f %.2f %.2f %.2f" \
        $::env(TOP_BAND_CLOSED_LAYERS) {*}[lmap value $area {expr {double($value) / $grt_dbu}}]]
}

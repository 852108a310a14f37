# ----------------------------------------------------------------------------
# post_cts.tcl  Clock balancing against the built tree, then repair
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the top's registers
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree is balanced on arrivals without derate, as the clock report
# measures it, and the SDC is read again for repair
unset_timing_derate

# ============================================================================
# Clock tree model
# ============================================================================
# The tree builder clocks the registers of a large gated group that sit
# near their gate up to 160 ps before those at the far end of the group,
# and it places the partitions' clock pins about 70 ps too early for their
# own trees. Long branch nets are split first, and the rest is mended by
# delay buffers on the early nets.

# Nets of clk from the port down, each with its group (the clock gate
# above it, or root), clock buffers and sinks
proc clock_tree {} {
    set block [ord::get_db_block]
    set tree {}
    set queue [list [list [[$block findBTerm clk] getNet] root]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net group
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [list [[$inst findITerm Y] getNet] $group]
            } else {
                lappend sinks $iterm
            }
        }
        lappend tree [list $net $group $sinks]
    }
    return $tree
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} [$iterm getName]]
}

proc late_arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
}

proc driver_location {net} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Half perimeter of a net's pins in um
proc net_spread {net} {
    set box [$net getTermBBox]
    expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}
}

# Register clock pins of each leaf net of the top's own registers
proc register_leaves {} {
    set leaves {}
    foreach node [clock_tree] {
        lassign $node net group sinks
        set registers {}
        foreach sink $sinks {
            if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
                lappend registers $sink
            }
        }
        if {[llength $registers]} {
            lappend leaves [list $net $registers]
        }
    }
    return $leaves
}

# Buffer for a shortfall in ps at SS. The delays were measured on leaf nets
# of 12 to 25 registers: BUFx4 43, BUFx8 31, BUFx6f 27, BUFx12f 21. BUFx4
# keeps the clock slew of such a leaf under 52 ps at SS, but not on a leaf
# spread wider than 30 um, which takes BUFx12f steps only, nor on a leaf of
# more than TOP_LEAF_BUFX4_REGISTERS registers: on R28's routed top a BUFx4
# that drove 32 registers (23 fF) gave 63 ps at TT against the 60 ps limit,
# where those that drove up to 22 read at most 34 ps.
proc delay_cell {shortfall {long 0} {registers 0}} {
    set cells {40 BUFx4_ASAP7_75t_L 30 BUFx8_ASAP7_75t_L 24 BUFx6f_ASAP7_75t_L 15 BUFx12f_ASAP7_75t_L}
    if {$registers > $::env(TOP_LEAF_BUFX4_REGISTERS)} {
        set cells {30 BUFx8_ASAP7_75t_L 24 BUFx6f_ASAP7_75t_L 15 BUFx12f_ASAP7_75t_L}
    }
    if {$long} {
        set cells {15 BUFx12f_ASAP7_75t_L}
    }
    foreach {least cell} $cells {
        if {$shortfall >= $least} {
            return $cell
        }
    }
    return ""
}

# ============================================================================
# Branch nets
# ============================================================================
# The last level of each gated tree hangs 11 to 13 leaf buffers on one net
# of up to 160 um, across the strips and the regions round the tracker, and
# its far leaves arrived up to 125 ps after its near ones at SS. That wire
# delay hardly scales with the corner, so the leaf delays below balanced SS
# and left 50 ps of spread in the large groups at FF. Each such net now
# drives one BUFx24 per group of its leaf buffers within 30 um, placed at
# the group's centre, and loses the dummy loads that were sized for it. On
# the R16 trial's placement the largest group spread fell from 162 to 91 ps
# at SS before the leaf delays, and from 51 to 36 ps at FF after them.
proc is_register {iterm} {
    regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]
}

proc feeds_registers {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register $iterm]} {
            return 1
        }
    }
    return 0
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set branches {}
foreach node [clock_tree] {
    lassign $node net group sinks
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    set dummies {}
    set leaves 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            if {[[$inst findITerm Y] getNet] eq "NULL"} {
                lappend dummies $inst
                continue
            }
            incr leaves [feeds_registers $inst]
        }
        lappend loads $iterm
    }
    if {$leaves < 3 || [net_spread $net] < 50.0} continue
    foreach dummy $dummies {
        delete_instance [get_cells [string map {\\ {}} [$dummy getName]]]
    }
    lappend branches [list [$net getName] $loads]
}
estimate_parasitics -placement

# Each group takes the loads within 30 um of the south-west load left
set split 0
foreach branch $branches {
    lassign $branch name loads
    set remaining {}
    foreach iterm $loads {
        lappend remaining [list $iterm {*}[pin_location $iterm]]
    }
    while {[llength $remaining]} {
        set remaining [lsort -real -index 2 [lsort -real -index 1 $remaining]]
        lassign [lindex $remaining 0] seed seed_x seed_y
        set pins {}
        set rest {}
        set x 0.0
        set y 0.0
        foreach item $remaining {
            lassign $item iterm load_x load_y
            if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= 30.0} {
                lappend pins [sta_pin $iterm]
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            } else {
                lappend rest $item
            }
        }
        set remaining $rest
        set count [llength $pins]
        insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [string map {\\ {}} $name] -load_pins $pins \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name clkbuf_branch -net_name clknet_branch
        incr split
    }
}
estimate_parasitics -placement
utl::info FLW 916 "post_cts: [llength $branches] branch nets split over $split buffers"

# ============================================================================
# Gates on port enables
# ============================================================================
# The gates that TOP_ENABLE_PORTS reach are clocked 300 ps or more ahead of
# the mean arrival that the ports' budgets count from, and the enable of
# u_egress.u_gate_out missed by 30 ps after the tree. The tree builder moves
# each gate to its branch, away from the enable logic placed at the pin, so
# the gate's enable driver follows it, and the port's input buffer drives
# the long wire. A BUFx4 ahead of each such gate's clock pin gives back
# some time, and the leaf delays below balance its branch against the rest.
proc enabled_gates {net depth} {
    set gates {}
    if {$depth > 4} {
        return $gates
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "ENA"} {
                lappend gates $inst
            }
        } elseif {![$master isBlock] && ![$master isSequential]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend gates {*}[enabled_gates [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $gates
}

set block [ord::get_db_block]
set gated {}
foreach port $::env(TOP_ENABLE_PORTS) {
    lappend gated {*}[enabled_gates [[$block findBTerm $port] getNet] 0]
}
foreach inst [lsort -unique $gated] {
    set name [$inst getName]
    set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        [$driver getInst] setLocation {*}[$inst getLocation]
    }
    set clock_pin [get_pins [string map {\\ {}} $name]/CLK]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins $clock_pin -location [lmap value [$inst getLocation] {expr {$value / 1000.0}}] \
        -buffer_name clkdly_gate -net_name clknet_dly_gate
    utl::info FLW 915 "post_cts: $name clocked through a delay buffer"
}
estimate_parasitics -placement

# ============================================================================
# Top registers
# ============================================================================
# Every register leaf is delayed up to the latest port register. The port
# registers then stay within the port skew limit of the mean arrival, and
# the top's own skew comes down to the spread of its latest leaves. Leaves
# are delayed in rounds, so that each buffer is sized on the timing left
# by the last. A leaf buffer that drives registers only is delayed at its
# input, where the delay buffer has one load, so the leaf net keeps its
# BUFx24 and any step size serves.

# A register placed more than TOP_CLOCK_SINK_REACH um from its leaf buffer
# goes to the nearest leaf of the same gate, or of the ungated registers,
# because its long wire breaks the clock slew limit once routed. One with no
# nearer leaf gets a buffer beside it. At 60 um, R21's routed top kept 6
# clock pins over 60 ps at TT (79.7 ps at u_reset.lane_rst_n[0]); in the
# lane a pin 27.8 um from its leaf read 94.5 ps.
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
set leaf_drivers {}
set remote {}
foreach node [clock_tree] {
    lassign $node net group sinks
    if {[$net getFirstOutput] eq "NULL"} continue
    foreach sink $sinks {
        if {[is_register $sink]} {
            dict lappend leaf_drivers $group [list $net [driver_location $net]]
            break
        }
    }
}
foreach node [clock_tree] {
    lassign $node net group sinks
    if {[$net getFirstOutput] eq "NULL"} continue
    set here [driver_location $net]
    foreach sink $sinks {
        if {![is_register $sink]} continue
        set box [[$sink getInst] getBBox]
        set at [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set nearest [distance $here $at]
        if {$nearest <= $::env(TOP_CLOCK_SINK_REACH)} continue
        set best ""
        foreach leaf [dict get $leaf_drivers $group] {
            lassign $leaf other where
            if {[distance $where $at] < $nearest} {
                set best $other
                set nearest [distance $where $at]
            }
        }
        if {$best ne ""} {
            utl::info FLW 914 "post_cts: [$sink getName] moved to [$best getName]"
            $sink disconnect
            $sink connect $best
        } else {
            dict lappend remote [$net getName] $sink
        }
    }
}

estimate_parasitics -placement

# Registers with no nearer leaf get a buffer of their own beside them
dict for {name sinks} $remote {
    set pins {}
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        set x [expr {$x + [$box xMin] / 1000.0}]
        set y [expr {$y + [$box yMin] / 1000.0}]
        lappend pins [sta_pin $sink]
    }
    set count [llength $sinks]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [string map {\\ {}} $name] -load_pins $pins \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name clkbuf_remote -net_name clknet_remote
    utl::info FLW 915 "post_cts: $count remote registers of $name buffered"
}
estimate_parasitics -placement

# Port registers: the ends of paths from input ports and the starts of
# paths to output ports
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {rst_n presetn scan_en}} {
        lappend inputs $port
    }
}

# Names are taken from each search before any arrival is asked for, since
# both free the paths found before
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_property $path startpoint]]
}
set target 0.0
foreach name [lsort -unique $port_registers] {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $cell] || [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_R"} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
        set target [expr {max($target, [get_property $clock_pin arrival_max_rise])}]
    }
}
utl::info FLW 910 [format "post_cts: leaves delayed to %.1f ps" $target]

for {set round 0} {$round < 6} {incr round} {
    set added 0
    foreach leaf [register_leaves] {
        lassign $leaf net registers
        set latest 0.0
        foreach register $registers {
            set latest [expr {max($latest, [late_arrival $register])}]
        }
        set driver [[$net getFirstOutput] getInst]
        if {[string match BUF* [[$driver getMaster] getName]] && [llength $registers] == [llength [$net getITerms]] - 1} {
            set cell [delay_cell [expr {$target - $latest}]]
            if {$cell eq ""} continue
            set input [$driver findITerm A]
            insert_buffer -buffer_cell $cell -net [string map {\\ {}} [[$input getNet] getName]] -load_pins [sta_pin $input] \
                -location [driver_location $net] -buffer_name clkdly_leaf -net_name clknet_dly_leaf
            incr added
            continue
        }
        set cell [delay_cell [expr {$target - $latest}] [expr {[net_spread $net] > 30.0}] [llength $registers]]
        if {$cell eq ""} continue
        set pins {}
        foreach register $registers {
            lappend pins [sta_pin $register]
        }
        insert_buffer -buffer_cell $cell -net [string map {\\ {}} [$net getName]] -load_pins $pins \
            -location [driver_location $net] -buffer_name clkdly_leaf -net_name clknet_dly_leaf
        incr added
    }
    estimate_parasitics -placement
    utl::info FLW 911 "post_cts: round $round, $added leaf delay buffers"
    if {!$added} break
}

# ============================================================================
# Partition clock pins
# ============================================================================
# A partition's view gives the earliest and latest arrival inside it. Its
# clock pin is delayed until the middle of that range meets the mean of the
# top's registers, and never so far that its latest sink passes
# TOP_INSERTION_LIMIT. The step nearest the shortfall is taken, because the
# routed lane's own 85 ps at SS leave the flat skew no room for a lane that
# is a whole step early. The delay buffers sit at the pin, so that the
# routed lane's 12 fF clock pin is not driven over the long wire from the
# tree (55 ps of clock slew at TT).

set arrivals {}
foreach leaf [register_leaves] {
    foreach register [lindex $leaf 1] {
        lappend arrivals [late_arrival $register]
    }
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc view_tree_latency {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set latency {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"} $side]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 912 "post_cts: no ${side}_clock_tree_path in $file"
        }
        lappend latency $value
    }
    return $latency
}

# The buffers placed at a pin over the lane's edge are legalized into the
# nearest channel, which moved a lane's clock by up to 15 ps, so a second
# pass corrects each pin once they are placed.
proc delay_partition_pins {top_mean} {
    foreach partition [get_cells -filter "ref_name == are_lane || ref_name == are_tracker" *] {
        set name [get_full_name $partition]
        set pin  [get_pins $name/clk]
        lassign [view_tree_latency $::env(TOP_VIEWS)/[get_property $partition ref_name].SS.lib] own_early own_late
        lassign [[[[ord::get_db_block] findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
        for {set round 0} {$round < 6} {incr round} {
            set at [get_property $pin arrival_max_rise]
            set shortfall [expr {min($top_mean - ($own_early + $own_late) / 2.0, $::env(TOP_INSERTION_LIMIT) - $own_late) - $at}]
            if {$shortfall < 10.5} break
            set cell ""
            set error $shortfall
            foreach {delay step} {43 BUFx4_ASAP7_75t_L 31 BUFx8_ASAP7_75t_L 27 BUFx6f_ASAP7_75t_L 21 BUFx12f_ASAP7_75t_L} {
                if {abs($shortfall - $delay) < $error} {
                    set error [expr {abs($shortfall - $delay)}]
                    set cell $step
                }
            }
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
                -buffer_name clkdly_partition -net_name clknet_dly_partition
            estimate_parasitics -placement
        }
        utl::info FLW 913 [format "post_cts: %s clock pin at %.1f ps" $name [get_property $pin arrival_max_rise]]
    }
}

foreach pass {placed legalized} {
    delay_partition_pins $top_mean
    detailed_placement
    estimate_parasitics -placement
}

# ============================================================================
# Repair
# ============================================================================

source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners. The top holds 4,400 scan flops among 16,000
# instances. The partitions' result outputs reach the egress registers
# about 130 ps before their clock at FF, and with the shift paths between
# gated branches they took 15,600 hold buffers, over repair_timing's cap
# even at 70 % of the instances (RSZ-0060), so the cap is lifted. The HB
# delay cells, which the platform's *xp* pattern bars, are freed for hold
# repair: they took the hold buffers from 16,510 to 7,362 in a trial.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Scan hops between two flops of one leaf net share their clock up to the
# leaf, so routing cannot move one clock against the other. Such a hop has
# 11.6 to 20 ps of hold slack at FF, and at HOLD_SLACK_MARGIN 3,021 of the
# 3,450 took a hold buffer though none missed hold (R16 trial). These hops
# are repaired to TOP_SCAN_HOLD_MARGIN, every other path to
# HOLD_SLACK_MARGIN. Global route repairs every path to HOLD_SLACK_MARGIN
# again, so the saving lasts only where the routing stage splits its hold
# repair the same way.
proc launch_register {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 8} {
        return ""
    }
    set inst [$driver getInst]
    if {[is_register $driver]} {
        return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return [launch_register [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
    return ""
}

set leaf_hops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq "NULL"} continue
    set launch [launch_register [$scan_input getNet] 0]
    if {$launch ne "" && [[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        lappend leaf_hops [sta_pin $scan_input]
    }
}
utl::info FLW 917 "post_cts: [llength $leaf_hops] scan hops within one leaf"

set_false_path -hold -to $leaf_hops
repair_timing_helper -max_buffer_percent 100
unset_path_exceptions -hold -to $leaf_hops
repair_timing -hold -hold_margin $::env(TOP_SCAN_HOLD_MARGIN) -max_buffer_percent 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# pins.tcl  Top pins by edge, in the order of the integration notes
# ----------------------------------------------------------------------------
# West and east pins run from north to south at an even pitch over the whole
# edge, alternating between M4 and M6. Data bit i of the two lanes of a row
# sits next to bit i of the other, level with the lanes' own data pins. The
# north pins alternate between M5 and M7 in groups above the lane columns
# and the tracker column, with clk at the middle of the edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

# Bus bits from first to last
proc bits {name first last} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Bits of two lanes interleaved, bit i of each in turn
proc interleaved {name first last offset_a offset_b} {
    set names {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$name\[[expr {$offset_a + $i}]\]" "$name\[[expr {$offset_b + $i}]\]"
    }
    return $names
}

# Nearest track of a layer, in dbu
proc on_track {layer coordinate} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set index [lsearch -integer -sorted -bisect $tracks $coordinate]
    set below [lindex $tracks [expr {max($index, 0)}]]
    set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    return [expr {$coordinate - $below <= $above - $coordinate ? $below : $above}]
}

# Pins of one edge, spread evenly from one end to the other, alternating layers
proc place_edge {side names from to layers} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set pitch [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 990 "pins: no port $name"
        }
        set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set along [on_track $layer [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]]
        set width [expr {[$layer getWidth] / double($dbu)}]
        switch $side {
            west  { set location [list 0.0 [expr {$along / double($dbu)}]]; set size [list 0.4 $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$along / double($dbu)}]]; set size [list 0.4 $width] }
            north { set location [list [expr {$along / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.4] }
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set die_top   [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# ============================================================================
# West edge, port crossbar
# ============================================================================

set west [concat \
    [interleaved ctb_data 127 0 0 128] \
    ctb_valid ctb_ready [bits ctb_hdr 0 47] cmsg_valid cmsg_ready [bits cmsg_data 0 31] \
    [interleaved ctb_data 0 127 256 384]]
place_edge west [lreverse $west] 0.0 $die_top {M4 M6}

# ============================================================================
# East edge, uplink
# ============================================================================

set east [concat \
    [interleaved res_data 127 0 0 128] \
    res_valid res_ready [bits res_hdr 0 47] ack_valid ack_ready [bits ack_data 0 31] \
    [interleaved res_data 0 127 256 384]]
place_edge east [lreverse $east] 0.0 $die_top {M4 M6}

# ============================================================================
# North edge, APB, clocks, resets and scan
# ============================================================================

# Column extents from the placed partitions
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [$inst getName] {
        u_lane0 { set west_lanes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] }
        u_lane1 { set east_lanes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] }
        u_tracker { set middle [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] }
    }
}
set centre [expr {$die_right / 2.0}]

place_edge north [concat [bits scan_in 0 3] [bits scan_out 0 3] [bits scan_in 8 11] [bits scan_out 8 11]] \
    {*}$west_lanes {M5 M7}
place_edge north [concat [bits scan_in 16 23] [bits scan_out 16 23] psel penable pwrite [bits paddr 0 11] [bits pwdata 0 31]] \
    [lindex $middle 0] [expr {$centre - 0.5}] {M5 M7}
place_edge north clk [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M5}
place_edge north [concat pclk presetn rst_n scan_en [bits prdata 0 31] pready pslverr scan_in\[24\] scan_out\[24\]] \
    [expr {$centre + 0.5}] [lindex $middle 1] {M5 M7}
place_edge north [concat [bits scan_in 4 7] [bits scan_out 4 7] [bits scan_in 12 15] [bits scan_out 12 15]] \
    {*}$east_lanes {M5 M7}

# Every port has its place
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 991 "pins: ports without a place: [join [lrange $missing 0 19] { }]"
}
utl::info FLW 992 "pins: [llength [$block getBTerms]] ports placed"

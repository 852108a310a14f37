# ----------------------------------------------------------------------------
# macro_place.tcl  Register files flush with one partition edge
# ----------------------------------------------------------------------------
# The fakeregfile pins all lie on the west side of the macro in R0, so MY puts
# them on the east side.
#   MACRO_EDGE south: upright in mirrored pairs (MY, channel, R0), each pair's
#                     pin sides facing a channel of MACRO_PIN_CHANNEL um, the
#                     pairs back to back and centred on the edge.
#   MACRO_EDGE west:  stacked from the south corner, all MY, pins inward.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]

# Register files, by name so that the order is fixed
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend named [list [$inst getName] $inst]
    }
}
set named [lsort -dictionary -index 0 $named]
if {![llength $named]} {
    utl::error FLW 901 "macro_place: the design holds no macro"
}

# Site grid, for the positions along the rows
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

switch $::env(MACRO_EDGE) {
    south {
        if {[llength $named] % 2} {
            utl::error FLW 902 "macro_place: [llength $named] macros cannot form mirrored pairs"
        }
        set channel $::env(MACRO_PIN_CHANNEL)
        set master  [[lindex $named 0 1] getMaster]
        set width   [expr {[$master getWidth] / double($dbu)}]
        set pairs   [expr {[llength $named] / 2}]
        set span    [expr {$pairs * (2 * $width + $channel)}]
        set x [expr {$core_left + ($core_width - $span) / 2.0}]
        set x [expr {round($x / $site_width) * $site_width}]

        foreach {first second} $named {
            lassign $first  first_name  first_inst
            lassign $second second_name second_inst
            place_macro -macro_name $first_name -location [list $x $core_bottom] -orientation MY
            set x [expr {$x + $width + $channel}]
            place_macro -macro_name $second_name -location [list $x $core_bottom] -orientation R0
            set x [expr {$x + $width}]
        }
    }
    west {
        # Tallest first, so the large array sits in the corner
        set by_height {}
        foreach entry $named {
            lappend by_height [list [[[lindex $entry 1] getMaster] getHeight] {*}$entry]
        }
        set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
        set gap [expr {2.0 * $::env(MACRO_HALO)}]
        set y $core_bottom
        foreach entry [lsort -integer -decreasing -index 0 $by_height] {
            lassign $entry height name inst
            place_macro -macro_name $name -location [list $core_left $y] -orientation MY
            set y [expr {$y + $height / double($dbu) + $gap}]
            set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
        }
    }
    default {
        utl::error FLW 903 "macro_place: MACRO_EDGE must be south or west, not $::env(MACRO_EDGE)"
    }
}

# Report
foreach entry $named {
    set inst [lindex $entry 1]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# block_place.tcl  Lanes and tracker in their columns and rows
# ----------------------------------------------------------------------------
# Lane k takes column k % 2 (west, east) and row k / 2 (north, south), which
# puts the lanes of the north data pins (0 and 1) in the north row. The north
# row is mirrored (MX) so that every lane has its macros on the die edge and
# its decision pins on the channel between the rows. The tracker stands in
# the middle column with its west pins level with that channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set strip   $::env(TOP_STRIP_WIDTH)
set channel $::env(TOP_CHANNEL_WIDTH)
set margin  $::env(TOP_EDGE_MARGIN)

# Partitions by master
set lanes   {}
set tracker ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        are_lane    { lappend lanes $inst }
        are_tracker { set tracker $inst }
    }
}
if {[llength $lanes] != 4 || $tracker eq ""} {
    utl::error FLW 980 "block_place: expected four lanes and a tracker, found [llength $lanes] lanes and tracker '$tracker'"
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size $tracker] tracker_width tracker_height

# The strips are fixed and the two column channels share what is left. Both
# kinds of channel must stay within their planned width.
set column_channel [expr {($die_width - 2 * $strip - 2 * $lane_width - $tracker_width) / 2.0}]
set row_channel    [expr {$die_height - 2 * $margin - 2 * $lane_height}]
foreach {name width} [list column $column_channel row $row_channel] {
    if {$width > $channel + 0.01 || $width < $channel / 2.0} {
        utl::error FLW 981 [format "block_place: the %s channel would be %.3f um wide, planned %.3f" $name $width $channel]
    }
    utl::info FLW 983 [format "block_place: %s channel %.3f um" $name $width]
}

# Lanes
set south_y [expr {$margin}]
set north_y [expr {$die_height - $margin - $lane_height}]
foreach lane $lanes {
    if {![regexp {(\d+)$} [$lane getName] -> index]} {
        utl::error FLW 982 "block_place: no lane index in [$lane getName]"
    }
    set x [expr {$index % 2 ? $die_width - $strip - $lane_width : $strip}]
    if {$index / 2 == 0} {
        place_macro -macro_name [$lane getName] -location [list $x $north_y] -orientation MX
    } else {
        place_macro -macro_name [$lane getName] -location [list $x $south_y] -orientation R0
    }
}

# Tracker: its west pins, which face the lanes' decision pins, on the
# middle of the channel between the rows of lanes
set row_channel_middle [expr {($south_y + $lane_height + $north_y) / 2.0}]
set pin_sum   0.0
set pin_count 0
foreach mterm [[$tracker getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0} {
                set pin_sum [expr {$pin_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr pin_count
            }
        }
    }
}
set pin_middle [expr {$pin_count ? $pin_sum / $pin_count : $tracker_height / 2.0}]
set tracker_x [expr {$strip + $lane_width + $column_channel}]
set tracker_y [expr {$row_channel_middle - $pin_middle}]
place_macro -macro_name [$tracker getName] -location [list $tracker_x $tracker_y] -orientation R0

# Every partition pin on a routing track of the top
proc off_track {inst} {
    set block [ord::get_db_block]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set mpins [[$iterm getMTerm] getMPins]
        if {![llength $mpins]} continue
        set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            incr count
        }
    }
    return $count
}

# Report
foreach inst [concat $lanes [list $tracker]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set missed [off_track $inst]
    puts [format "partition %-10s %-3s %8.3f %8.3f %8.3f %8.3f  pins off track %d" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $missed]
    if {$missed} {
        utl::error FLW 984 "block_place: $missed pins of [$inst getName] are off the top's routing tracks"
    }
}

# ----------------------------------------------------------------------------
# channel_density.tcl  Half-density blockages at the channel crossings
# ----------------------------------------------------------------------------
# The channel between the rows of lanes meets a column channel on either
# side of the tracker, where the tracker's west and east pins, the lanes'
# decision pins and the buses from the strips all turn. The placer would
# fill these crossings with repeaters and leave no room to route out of
# them, so each crossing is held to TOP_MOUTH_DENSITY.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Partition boxes by instance name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box([$inst getName]) [$inst getBBox]
    }
}

# Row channel: between the lane rows. Column channels: between the lane
# columns and the tracker.
set row_low   [$box(u_lane2) yMax]
set row_high  [$box(u_lane0) yMin]
set crossings [list \
    [list [$box(u_lane2) xMax] $row_low [$box(u_tracker) xMin] $row_high] \
    [list [$box(u_tracker) xMax] $row_low [$box(u_lane3) xMin] $row_high]]

set density [expr {100.0 * $::env(TOP_MOUTH_DENSITY)}]
foreach area $crossings {
    lassign $area x_low y_low x_high y_high
    set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
    $blockage setMaxDensity $density
    utl::info FLW 999 [format "channel_density: %.0f%% from (%.2f, %.2f) to (%.2f, %.2f)" $density \
        [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
        [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# rows.tcl  No rows between a partition and the die edge
# ----------------------------------------------------------------------------
# The lanes stand a few microns off the north and south edges. Rows in those
# bands would take top cells far from anything they drive, and leave no room
# for M5 straps, so the rows are cut over each partition's width wherever the
# gap to the core edge is narrower than TOP_MIN_ROW_BAND.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band  [expr {round($::env(TOP_MIN_ROW_BAND) * $dbu)}]

# Bands to clear: {x_low y_low x_high y_high}
set bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < $band} {
        lappend bands [list [expr {[$box xMin] - $halo}] [$core yMin] [expr {[$box xMax] + $halo}] [$box yMin]]
    }
    if {[$core yMax] - [$box yMax] < $band} {
        lappend bands [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [$core yMax]]
    }
}

# Split every row that lies in a band around the band's width
set cut 0
foreach area $bands {
    lassign $area x_low y_low x_high y_high
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        lassign [$row getOrigin] origin_x origin_y
        set spacing [$row getSpacing]
        set count   [$row getSiteCount]
        set west    [expr {max(0, min($count, ($x_low - $origin_x) / $spacing))}]
        set east    [expr {max(0, min($count, ($x_high - $origin_x + $spacing - 1) / $spacing))}]
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $spacing
        }
        if {$count - $east > 0} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east * $spacing}] $origin_y \
                $orient HORIZONTAL [expr {$count - $east}] $spacing
        }
        incr cut
    }
}
utl::info FLW 995 "rows: $cut rows cut in [llength $bands] bands beside the partitions"

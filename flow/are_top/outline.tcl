# ----------------------------------------------------------------------------
# outline.tcl  Die and core from the partitions' sizes
# ----------------------------------------------------------------------------
# Width: two strips, two lane columns, two channels and the tracker column.
# Height: two rows of lanes, the channel between them and a margin at the
# north and south edges. The core stands TOP_CORE_INSET inside the die and
# holds whole rows and sites, so the channels come out at most their
# planned width. Runs before the floorplan is made, which reads DIE_AREA
# and CORE_AREA from here.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strip   $::env(TOP_STRIP_WIDTH)
set channel $::env(TOP_CHANNEL_WIDTH)
set margin  $::env(TOP_EDGE_MARGIN)
set inset   $::env(TOP_CORE_INSET)

# Partition sizes from their abstracts
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in {are_lane are_tracker}} {
        set width([$master getName])  [expr {[$master getWidth] / double($dbu)}]
        set height([$master getName]) [expr {[$master getHeight] / double($dbu)}]
    }
}
foreach partition {are_lane are_tracker} {
    if {![info exists width($partition)]} {
        utl::error FLW 985 "outline: no instance of $partition"
    }
}

# Site and row of the standard cells
set site NULL
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set needed_width  [expr {2 * $strip + 2 * $width(are_lane) + 2 * $channel + $width(are_tracker)}]
set needed_height [expr {2 * $margin + 2 * $height(are_lane) + $channel}]
if {$height(are_tracker) > $needed_height - 2 * $margin} {
    utl::error FLW 986 [format "outline: the tracker (%.3f um) is taller than the two rows of lanes" $height(are_tracker)]
}

set core_width  [expr {floor(($needed_width - 2 * $inset) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($needed_height - 2 * $inset) / $row_height + 1e-6) * $row_height}]
set die_width   [expr {$core_width + 2 * $inset}]
set die_height  [expr {$core_height + 2 * $inset}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$inset + $core_width}] [expr {$inset + $core_height}]]
utl::info FLW 987 [format "outline: die %.3f x %.3f um (%.2f:1), core %s" \
    $die_width $die_height [expr {$die_width / $die_height}] $::env(CORE_AREA)]

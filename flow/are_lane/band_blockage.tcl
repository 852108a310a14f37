# ----------------------------------------------------------------------------
# band_blockage.tcl  Placement blockages beside the register files
# ----------------------------------------------------------------------------
# The register files block M1 to M4, so a net from the band west or east of
# them into a pin channel runs round their north ends. Run R15 placed two
# adders in those bands, away from their bypass flops in the channels, and
# their accumulate loops were routed 4 to 5 times longer than placed
# (sum_s5[70], 102 um for 22 um). Global placement keeps cells out of the
# bands but for a strip along the side edge and a gap below the macros'
# north ends, where the way round is short; band_release.tcl lifts the
# blockages before legalization. Blocking the whole bands packed the rest so
# tightly that global routing overflowed after the tree.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
set strip [expr {round($::env(LANE_BAND_STRIP) * $dbu)}]
set gap   [expr {round($::env(LANE_BAND_GAP) * $dbu)}]

# Macro span and height
set west  [$core xMax]
set east  [$core xMin]
set north [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west  [expr {min($west, [$box xMin] - $halo)}]
    set east  [expr {max($east, [$box xMax] + $halo)}]
    set north [expr {max($north, [$box yMax])}]
}
set top [expr {$north - $gap}]

# West and east bands
foreach {x1 x2} [list [expr {[$core xMin] + $strip}] $west $east [expr {[$core xMax] - $strip}]] {
    if {$x2 <= $x1} continue
    odb::dbBlockage_create $block $x1 [$core yMin] $x2 $top
    utl::info FLW 981 [format "band blockage: %.2f to %.2f um, up to %.2f um" \
        [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$top / double($dbu)}]]
}

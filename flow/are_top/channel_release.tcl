# ----------------------------------------------------------------------------
# channel_release.tcl  Crossing blockages off before legalization
# ----------------------------------------------------------------------------
# The half-density blockages of channel_density.tcl only steer the global
# placer. The legalizer takes any blockage as a hole in the rows and then
# fails on the taps and end caps inside it, so they are removed here.

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::info FLW 994 "channel_release: $removed crossing blockages removed"

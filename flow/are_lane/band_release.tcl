# ----------------------------------------------------------------------------
# band_release.tcl  Band blockages off before legalization
# ----------------------------------------------------------------------------
# The bands hold tap cells, which the legalizer's checks reject under a
# blockage. Global placement has kept the logic out by now.

set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr released
}
utl::info FLW 983 "band blockages released: $released"

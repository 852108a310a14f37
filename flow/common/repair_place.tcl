# ----------------------------------------------------------------------------
# repair_place.tcl  Setup repair on the legal placement
# ----------------------------------------------------------------------------
# The stock flow repairs setup before placement and after the clock tree.
# One pass here, on the placed wires at both corners, shows the real
# state of the RTL's long paths before the tree hides them.

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

detailed_placement
optimize_mirroring
utl::info FLW 940 "repair_place: placement violations [check_placement -verbose]"
estimate_parasitics -placement

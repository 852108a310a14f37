# ----------------------------------------------------------------------------
# grt_margins.tcl  Top hold margin at global route
# ----------------------------------------------------------------------------
# The stock repair at global route runs at the scan hops' margin, and
# grt_port_hold.tcl raises every other path to HOLD_SLACK_MARGIN after it,
# so that the hops' saving after the tree is not undone here.

set ::env(TOP_PORT_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)    $::env(TOP_SCAN_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# cts_wires.tcl  Clock wires estimated on M5
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, well above M5's 19, which
# overstates the top's trunk against the partitions' routed trees that it
# is balanced to.

set_wire_rc -clock -layer M5

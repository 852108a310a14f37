# ----------------------------------------------------------------------------
# final_rc.tcl  M8 and M9 resistance for the final report
# ----------------------------------------------------------------------------
# The platform's RC table stops at M7, and the grid's drop analysis stops
# (PSM-0021) on the mesh layers without a resistance. The values are the
# extraction rules' for the mesh straps.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

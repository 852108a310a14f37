# ----------------------------------------------------------------------------
# stage_views.tcl  Netlist and estimated parasitics of a stage database
# ----------------------------------------------------------------------------
# openroad -exit scripts/stage_views.tcl with STAGE_DB, STAGE_NETLIST and
# STAGE_SPEF in the environment. The parasitics come from placement, so they
# serve trial runs of the flat checks before routing, never sign-off.

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libdir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_*.lib* $libdir/fakeregfile_*.lib] {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

write_verilog $::env(STAGE_NETLIST)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(STAGE_SPEF)

# ----------------------------------------------------------------------------
# pdn.tcl  Partition grid, M1/M2 rails and M5 straps
# ----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M5 straps are the partition's supply pins, which the top reaches from
# its M8 mesh. Nothing is drawn above M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files
# Their supply bars run on M4 across the whole macro, so the M5 straps above
# connect them directly.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_files -layers {M4 M5}

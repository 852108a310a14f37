# ----------------------------------------------------------------------------
# partition_views.tcl  LEF and one corner's Liberty of a partition
# ----------------------------------------------------------------------------
# One session writes one corner. With several corners loaded the fast view
# takes the slow clock-to-output, which hides hold misses at the top.

set partition $::env(PARTITION)
set corner    $::env(VIEW_CORNER)
set views     $::env(VIEWS)
set platform  $::env(FLOW_HOME)/platforms/asap7

# Liberty of the corner: the kit's cells in every flavour the partitions use,
# and the register files
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib
source $platform/liberty_suppressions.tcl
foreach library $libraries {
    read_liberty $library
}

read_db $::env(PARTITION_ODB)
source $platform/setRC.tcl

# Parasitics of the stage: extracted once routed, estimated before
set stage [file rootname [file tail $::env(PARTITION_ODB)]]
set spef [file rootname $::env(PARTITION_ODB)].spef
set step 0
regexp {^(\d)_} $stage -> step
set routed [expr {$step >= 5}]
if {$routed} {
    set ::clock_tree_built 1
}

# The partition's own constraints, less the driving cell on its clock port.
# write_timing_model counts that cell into every arc, which would make the
# top read hold at the partition's ports too well.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {
    set clock_free {}
    foreach port [all_inputs -no_clocks] {
        lappend clock_free [get_full_name $port]
    }
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_free} {
            lappend kept $port
        }
    }
    partition_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
source $::env(PARTITION_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell

# The clock goes propagated first, because the estimate leaves the nets of
# an ideal clock without parasitics (the lane's tree then read 70 to 110 ps
# short at SS).
if {$step >= 4} {
    set_propagated_clock [all_clocks]
}
if {$routed && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The model holds the partition's insertion delay, and the top adds its own
# source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${partition}_$corner -cell_name $partition $views/$partition.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$partition.lef
}
utl::info FLW 970 "partition_views: $partition at $corner from $stage"

# ----------------------------------------------------------------------------
# eco_apply.tcl  The ECO's flavour swaps, applied to the routed database
# ----------------------------------------------------------------------------
# openroad -no_splash -exit flow/common/eco_apply.tcl, with ECO_BASE_ODB,
# ECO_SWAPS (lines of instance and new master) and ECO_OUT_ODB set.
#
# The database is read into a database of its own, outside the application's,
# where no router is attached: in the flow's session the global router's
# callback on a master swap either crashes (signal 11, without an
# incremental route) or, with one started, took the wires off every net of
# a swapped cell (R22: 84 open nets after 34 swaps). Here each swap keeps
# every wire: the flavours of a cell have the same pins, and a swap to a
# master of another footprint or other pins stops the run.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(ECO_BASE_ODB)
set block [[$db getChip] getBlock]

set wires_before 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wires_before
    }
}

set channel [open $::env(ECO_SWAPS)]
set swapped 0
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 965 "eco_apply: no instance '$name' or master '$master_name'"
    }
    # A flavour swap keeps the footprint and the pins; any other change
    # would leave the routed wires off its pins
    set old_master [$inst getMaster]
    set old_pins [lsort [lmap mterm [$old_master getMTerms] {$mterm getName}]]
    set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {[$old_master getWidth] != [$master getWidth] || [$old_master getHeight] != [$master getHeight]
            || $old_pins ne $new_pins} {
        utl::error FLW 959 "eco_apply: $name would change its footprint or pins from [$old_master getName] to $master_name"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 964 "eco_apply: $name could not take $master_name"
    }
    incr swapped
}
close $channel

set wires_after 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wires_after
    }
}
if {$wires_after != $wires_before} {
    utl::error FLW 963 "eco_apply: $wires_before routed nets before the swaps, $wires_after after"
}
odb::write_db $db $::env(ECO_OUT_ODB)
utl::info FLW 962 "eco_apply: $swapped swaps, $wires_after routed nets kept, into $::env(ECO_OUT_ODB)"

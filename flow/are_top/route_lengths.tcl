# ----------------------------------------------------------------------------
# route_lengths.tcl  Routed length on each layer of every signal and clock net
# ----------------------------------------------------------------------------
# Input of fit_layer_rc.py. ROUTED_ODB names a routed database, LENGTHS the
# file written: a header with the layers and their routing levels, then one
# line a net with its type and, for each layer, its routed length in
# database units (routing layers) or its count of cuts (via layers).

read_db $::env(ROUTED_ODB)
set tech [ord::get_db_tech]
set out [open $::env(LENGTHS) w]
set names {}
foreach layer [$tech getLayers] {
    lappend names "[$layer getName]:[$layer getRoutingLevel]"
}
puts $out "# dbu [$tech getDbUnitsPerMicron] [join $names { }]"
set count 0
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    puts $out "[$net getName] $type [join [drt::route_layer_lengths $wire] { }]"
    incr count
}
close $out
if {!$count} {
    utl::error FLW 940 "route_lengths: no routed net in $::env(ROUTED_ODB)"
}
utl::info FLW 941 "route_lengths: $count routed nets"

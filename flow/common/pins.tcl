# ----------------------------------------------------------------------------
# pins.tcl  Pin regions by edge, from the level's pin table
# ----------------------------------------------------------------------------
# PINS_<EDGE> and PINS_<EDGE>_<GROUP> list the ports of one edge, and the
# same name with _SPAN the part of the edge that they may use (fractions
# from the south or west end, default the whole edge). Along the west and
# east edges the stretches behind macros are left out, because the macros
# block M1 to M4 there. Every port must have an edge. Within its region
# place_pins orders the pins by connectivity.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set sides {WEST left EAST right NORTH top SOUTH bottom}
set assigned {}
foreach group [lsort [array names ::env PINS_*]] {
    if {![regexp {^PINS_(WEST|EAST|NORTH|SOUTH)(_[A-Z]+)?$} $group -> edge suffix] || $suffix eq "_SPAN"} {
        continue
    }
    set side [dict get $sides $edge]
    set names {}
    foreach port [get_ports $::env($group)] {
        lappend names [get_full_name $port]
    }

    # Edge extent in um
    if {$side in {left right}} {
        set low  [expr {[$die yMin] / double($dbu)}]
        set high [expr {[$die yMax] / double($dbu)}]
    } else {
        set low  [expr {[$die xMin] / double($dbu)}]
        set high [expr {[$die xMax] / double($dbu)}]
    }
    set span {0.0 1.0}
    if {[info exists ::env(${group}_SPAN)] && $::env(${group}_SPAN) ne ""} {
        set span $::env(${group}_SPAN)
    }
    set from [expr {$low + [lindex $span 0] * ($high - $low)}]
    set to   [expr {$low + [lindex $span 1] * ($high - $low)}]

    # Macros flush with a side edge shadow it; keep the longest free stretch
    if {$side in {left right}} {
        set free [list [list $from $to]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {$side eq "left"  && [$box xMin] > [$core xMin] + 4 * $dbu} continue
            if {$side eq "right" && [$box xMax] < [$core xMax] - 4 * $dbu} continue
            set shadow_low  [expr {[$box yMin] / double($dbu) - $::env(MACRO_HALO)}]
            set shadow_high [expr {[$box yMax] / double($dbu) + $::env(MACRO_HALO)}]
            set remaining {}
            foreach stretch $free {
                lassign $stretch a b
                if {$shadow_low > $a} { lappend remaining [list $a [expr {min($b, $shadow_low)}]] }
                if {$shadow_high < $b} { lappend remaining [list [expr {max($a, $shadow_high)}] $b] }
            }
            set free $remaining
        }
        set best {}
        foreach stretch $free {
            lassign $stretch a b
            if {![llength $best] || $b - $a > [lindex $best 1] - [lindex $best 0]} {
                set best $stretch
            }
        }
        if {![llength $best]} {
            utl::error FLW 930 "pins: macros cover the whole [string tolower $edge] edge"
        }
        lassign $best from to
    }

    set region [format "%s:%.3f-%.3f" $side $from $to]
    set_io_pin_constraint -pin_names $names -region $region
    utl::info FLW 931 "pins: [llength $names] on $region"
    lappend assigned {*}$names
}

# Every port has an edge
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $assigned} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 932 "pins: ports without an edge: [join [lrange $missing 0 19] { }]"
}

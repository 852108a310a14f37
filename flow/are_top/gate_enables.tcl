# ----------------------------------------------------------------------------
# gate_enables.tcl  Port-to-gate-enable cones placed at their pins
# ----------------------------------------------------------------------------
# A clock gate sits at the root of its branch and is clocked 300 ps or more
# before the registers that the port budgets count from, and the placer put
# the input buffer of res_ready 157 um from its pin, beside the gate's other
# inputs. For each port of TOP_ENABLE_PORTS, the cells from the port to a
# clock gate's enable, and the gate, move to the pin. The gate's other inputs
# come from registers and have the cycle to arrive.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set inset [expr {int(2.0 * $dbu)}]

proc enable_cone {net depth} {
    set cone {}
    if {$depth > 4} {
        return $cone
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "ENA"} {
                lappend cone $inst
            }
            continue
        }
        if {[$master isBlock] || [$master isSequential]} continue

        # A buffer of the placement's repair adds no logic level
        set next [expr {[string match BUF* [$master getName]] ? $depth : $depth + 1}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set below [enable_cone [$output getNet] $next]
                if {[llength $below]} {
                    lappend cone $inst {*}$below
                }
            }
        }
    }
    return $cone
}

foreach port $::env(TOP_ENABLE_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 990 "gate_enables: no port $port"
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set cone [lsort -unique [enable_cone [$bterm getNet] 0]]
    if {![llength $cone]} {
        utl::error FLW 991 "gate_enables: $port reaches no clock-gate enable"
    }
    foreach inst $cone {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 992 "gate_enables: $port, [llength $cone] cells to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]):\
        [join [lmap inst $cone {$inst getName}] {, }]"
}

detailed_placement

# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains ordered by location
# ----------------------------------------------------------------------------
# Runs after the first global placement. The scan flops are cut into
# SCAN_CHAINS vertical bands of equal count. Each chain runs down the west half
# of its band and back up the east half, in strips of eight rows that
# alternate direction, so that both of its ends lie at the north edge, where
# scan_in and scan_out are placed. SDFH has QN only, so every stage inverts.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip  [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < 2 * $chains} {
    utl::error FLW 920 "scan_stitch: $count scan flops for $chains chains"
}

# Order within one half band: strips from north to south, x alternating
proc scan_serpentine {flops strip descending} {
    set ordered {}
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $strip}] $flop
    }
    set keys [lsort -integer [expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $rows]]
    set east 1
    foreach key $keys {
        set order [expr {$east ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -integer $order -index 1 [dict get $rows $key]]
        set east [expr {!$east}]
    }
    return $ordered
}

# Net on a flop's QN, made where the output is unused
proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set by_x  [lsort -integer -index 1 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end  [expr {($chain + 1) * $count / $chains}]
    set band [lrange $by_x $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set path [concat \
        [scan_serpentine [lrange $band 0 [expr {$half - 1}]] $strip 1] \
        [scan_serpentine [lrange $band $half end] $strip 0]]
    set start $end

    # The last stage drives scan_out, so its QN net must not already drive a port
    for {set last [expr {[llength $path] - 1}]} {$last > 0} {incr last -1} {
        set net [[[lindex $path $last 0] findITerm QN] getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} break
    }
    set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

    # scan_in to the first SI
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    # Each QN to the next SI
    foreach flop $path {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block $inst]
    }

    # Last QN to scan_out, dropping the tie cell that the RTL left there
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        set ties {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }

    utl::info FLW 921 "scan_stitch: chain $chain holds [llength $path] flops"
}

# ----------------------------------------------------------------------------
# scan_stitch.tcl  Top chains by clock domain, ordered by location
# ----------------------------------------------------------------------------
# Runs after global placement. The top's core flops form chains 20 to 23,
# the APB flops chain 24, so that no chain crosses between clk and pclk.
# Each domain's flops are cut into vertical bands of equal count, and each
# chain runs down the west half of its band and back up the east half, in
# strips of eight rows, so that both its ends lie at the north edge with the
# scan pins. Within a band the chain takes one clock net at a time. SDFH has QN only, so every stage inverts. No chain ends on the
# first stage of a synchronizer.

set block [ord::get_db_block]
set strip [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The clock port that a net comes from, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            if {![regexp {^(ICG|BUF|INV|CKINV)} $master] || [$driver findITerm $input] eq "NULL"} {
                return ""
            }
            set next [[$driver findITerm $input] getNet]
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Scan flops by clock, with their centres
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 996 "scan_stitch: [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within one half band: strips from north to south, x alternating
proc serpentine {flops strip descending} {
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

# Order within one band, a clock net at a time: the shift path then
# crosses between branches of the tree only where one net's registers end,
# and the hold repair of such links stays small. Nets centred in the west
# half of the band come first, from north to south, then the east half
# back to the north.
proc gated_order {band strip} {
    set groups [dict create]
    foreach flop $band {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set middle [lindex [lsort -integer -index 1 $band] [expr {[llength $band] / 2}] 1]
    set west {}
    set east {}
    dict for {net flops} $groups {
        set x 0
        set y 0
        foreach flop $flops {
            incr x [lindex $flop 1]
            incr y [lindex $flop 2]
        }
        set x [expr {$x / [llength $flops]}]
        set y [expr {$y / [llength $flops]}]
        if {$x < $middle} {
            lappend west [list $y $flops]
        } else {
            lappend east [list $y $flops]
        }
    }
    set path {}
    foreach group [lsort -integer -decreasing -index 0 $west] {
        lappend path {*}[serpentine [lindex $group 1] $strip 1]
    }
    foreach group [lsort -integer -increasing -index 0 $east] {
        lappend path {*}[serpentine [lindex $group 1] $strip 0]
    }
    return $path
}

# Net on a flop's QN, made where the output is unused
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# One chain from scan_in[port] through the flops to scan_out[port]
proc stitch {block port path} {
    # The last stage feeds scan_out, so it must be neither a synchronizer's
    # first stage nor a flop whose output already drives a port
    for {set last [expr {[llength $path] - 1}]} {$last > 0} {incr last -1} {
        set inst [lindex $path $last 0]
        set net [[$inst findITerm QN] getNet]
        if {[string match *meta_q* [$inst getName]]} continue
        if {$net eq "NULL" || ![llength [$net getBTerms]]} break
    }
    set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }
    foreach flop $path {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # The chain is stitched after the ports were buffered, so the last
    # stage reaches scan_out through a port buffer of its own, placed at
    # the flop. The RTL ties the top's scan outputs low; the tie goes once
    # unloaded.
    set last [lindex $path end 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)] "scan_out_buffer_$port"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_net_$port"]
    [$buffer findITerm Y] connect $net

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set ties {}
        set loads 0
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
    utl::info FLW 997 "scan_stitch: chain $port holds [llength $path] flops"
}

# Core chains 20 to 23, APB chain 24
foreach {clock first chains} {clk 20 4 pclk 24 1} {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    if {$count < 2 * $chains} {
        utl::error FLW 998 "scan_stitch: $count $clock flops for $chains chains"
    }
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end  [expr {($chain + 1) * $count / $chains}]
        set band [lrange $flops $start [expr {$end - 1}]]
        set start $end
        stitch $block [expr {$first + $chain}] [gated_order $band $strip]
    }
}

# Supplies of the port buffers
global_connect

# ----------------------------------------------------------------------------
# post_cts.tcl  Register files onto the tree, budgets again, repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# True when the net reaches the clock port through buffers and inverters only
proc ungated_clock_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return 1
}

# Leaves of the register tree: clock buffers that drive scan flops and lie
# on the ungated clock
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set registers 0
    foreach iterm [$output getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers && [ungated_clock_net $output]} {
        lappend leaves $inst
    }
}

# Each register file gets a buffer of its own beside the nearest leaf, fed
# from the same net, so that it is clocked with that leaf's registers.
set placed 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root_net
    set macro [$iterm getInst]
    if {![info exists macro_net([$macro getName])]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        if {$nearest eq ""} {
            utl::error FLW 960 "post_cts: no register-tree leaf for [$macro getName]"
        }
        foreach leaf_iterm [$nearest getITerms] {
            if {[$leaf_iterm isInputSignal]} {
                set feed [$leaf_iterm getNet]
            }
        }
        set name "clkbuf_regfile_[incr placed]"
        set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        foreach buffer_iterm [$buffer getITerms] {
            if {[$buffer_iterm isInputSignal]} {
                $buffer_iterm connect $feed
            } elseif {[$buffer_iterm isOutputSignal]} {
                $buffer_iterm connect $net
            }
        }
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set macro_net([$macro getName]) $net
    }
    $iterm connect $macro_net([$macro getName])
}
global_connect
utl::info FLW 961 "post_cts: [llength $::macro_clock_pins] register-file clock pins on $placed buffers"

# Budgets against the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners, every failing endpoint now that the tree is in
set ::env(TNS_END_PERCENT) 100
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

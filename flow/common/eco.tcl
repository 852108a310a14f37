# ----------------------------------------------------------------------------
# eco.tcl  Slew, setup and hold repair on the routed database
# ----------------------------------------------------------------------------
# Run through ORFS's 'run' target in FLOW_VARIANT=eco. It reads the base
# variant's 6_final and leaves 6_1_fill for ORFS's final report and GDS.

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]

# Constraints and parasitics, both corners
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set base [file join [file dirname $::env(RESULTS_DIR)] base]
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef

foreach inst [$block getInsts] {
    set cell_master([$inst getName]) [[$inst getMaster] getName]
}

# Slack at both corners and slew misses, in the log and the eco report
set report [open $::env(REPORTS_DIR)/eco_timing.rpt w]
proc report_eco {label} {
    foreach corner {slow fast} {
        set line [format "%-8s %-4s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
        puts $line
        puts $::report $line
    }
    set line [format "%-8s max slew violations %d, max capacitance %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    puts $::report $line
}
report_eco before

# A level that sets ECO_SWAP_ONLY changes threshold-voltage flavours alone
# on its routed database. A swap keeps the cell's footprint and pins, so
# every wire and filler stays, and no route follows: the partition's own
# route stages then give the wires that sign-off judges. Routed afresh after
# a full repair, R21's lane moved from +16.8 ps setup and +1.4 ps hold at its
# route stage to -12.2 ps and -13.5 ps (R21b). Setup, slew and hold are
# repaired by swaps alone, in that order; what remains is in the eco report.
if {[env_var_equals ECO_SWAP_ONLY 1]} {
    # The resizer's swap reaches the global router's database callback,
    # which crashes (signal 11 in GlobalRouter::addDirtyNet) until the
    # router holds the design; the incremental route is started for that
    # alone and never ended, so no wire changes.
    global_route -start_incremental

    # Flavour steps (R, L, SL from slow to fast) and swaps
    # A level may limit the flavours to those its flow uses (ECO_FLAVOURS,
    # slowest first); the top uses RVT and LVT only.
    proc flavour_step {master direction} {
        set order {R L SL}
        if {[info exists ::env(ECO_FLAVOURS)] && $::env(ECO_FLAVOURS) ne ""} {
            set order $::env(ECO_FLAVOURS)
        }
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
            return ""
        }
        set index [expr {[lsearch $order $flavour] + $direction}]
        if {$index < 0 || $index >= [llength $order]} {
            return ""
        }
        set name $stem[lindex $order $index]
        if {[[ord::get_db] findMaster $name] eq "NULL"} {
            return ""
        }
        return $name
    }
    # STA's name keeps the escapes of bus-bit brackets, which would
    # otherwise match as a pattern, and drops those of hierarchy slashes
    proc swap_instance {inst master} {
        set cell [get_cells -quiet [string map {\\/ /} [$inst getName]]]
        if {[llength $cell] != 1} {
            utl::error FLW 967 "eco: no single STA instance for [$inst getName]"
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }

    # Partition clock pins (a level that names its partitions' masters in
    # ECO_BALANCE_MASTERS): the clock tree step delays each pin in steps of
    # 21 to 43 ps and stops within 10.5 ps of its aim, so R22's four lane
    # pins arrived 10.8 ps apart at SS. With the lane's own spread of
    # 93.3 ps, that took the skew over all core sinks to 104.1 ps against
    # 100 ps (own flat clock report). The buffers that drive one pin alone
    # take the next slower flavour, one swap at a time: each round tries
    # every such buffer of the earliest pin and keeps the swap that narrows
    # the spread of the pins' arrivals at SS most, until none narrows it.
    if {[info exists ::env(ECO_BALANCE_MASTERS)] && $::env(ECO_BALANCE_MASTERS) ne ""} {
        proc clock_pin_arrival {iterm} {
            get_property [get_pins [string map {\\ {}} [$iterm getName]]] arrival_max_rise
        }
        proc pin_spread {pins} {
            set arrivals {}
            foreach iterm $pins {
                lappend arrivals [clock_pin_arrival $iterm]
            }
            expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
        }
        set balance_pins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $::env(ECO_BALANCE_MASTERS)} {
                lappend balance_pins [$inst findITerm clk]
            }
        }
        if {[llength $balance_pins] < 2} {
            utl::error FLW 980 "eco: fewer than two clock pins of $::env(ECO_BALANCE_MASTERS) to balance"
        }
        # Buffers that drive each pin alone, from the pin up
        foreach iterm $balance_pins {
            set chain {}
            set net [$iterm getNet]
            while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set buffer [$driver getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} break
                lappend chain $buffer
                set net [[$buffer findITerm A] getNet]
            }
            set own($iterm) $chain
            set start($iterm) [clock_pin_arrival $iterm]
        }
        set spread_before [pin_spread $balance_pins]
        for {set round 0} {$round < 12} {incr round} {
            set spread [pin_spread $balance_pins]
            set earliest [lindex $balance_pins 0]
            foreach iterm $balance_pins {
                if {[clock_pin_arrival $iterm] < [clock_pin_arrival $earliest]} {
                    set earliest $iterm
                }
            }
            set best ""
            set best_spread [expr {$spread - 0.1}]
            foreach buffer $own($earliest) {
                set was [[$buffer getMaster] getName]
                set slower [flavour_step $was -1]
                if {$slower eq ""} continue
                swap_instance $buffer $slower
                set tried [pin_spread $balance_pins]
                swap_instance $buffer $was
                if {$tried < $best_spread} {
                    set best $buffer
                    set best_spread $tried
                }
            }
            if {$best eq ""} break
            swap_instance $best [flavour_step [[$best getMaster] getName] -1]
        }
        foreach iterm $balance_pins {
            utl::info FLW 981 [format "eco: %s clock pin at %.1f ps at SS, was %.1f ps" \
                [[$iterm getInst] getName] [clock_pin_arrival $iterm] $start($iterm)]
        }
        utl::info FLW 982 [format "eco: spread of the %s clock pins %.1f ps at SS, was %.1f ps" \
            $::env(ECO_BALANCE_MASTERS) [pin_spread $balance_pins] $spread_before]
        report_eco balance
    }

    # Setup: the resizer's own threshold-voltage swaps. The cells of hold
    # paths under ECO_HOLD_GUARD ps at either corner are held out of them,
    # since a faster cell there breaks hold: on R22's lane the swaps sped
    # up addend_s5[219], whose scan hop into u_bypass/operand_s5[128]/SI
    # then read -6.0 ps at FF in sign-off (+2.5 ps on this session's view).
    foreach {name value} {ECO_HOLD_GUARD 12 ECO_HOLD_TARGET 10 ECO_SETUP_MARGIN 10} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            set ::env($name) $value
        }
    }
    set guarded {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_GUARD) \
            -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} continue
            lappend guarded $cell
        }
    }
    set guarded [lsort -unique $guarded]
    utl::info FLW 966 "eco: [llength $guarded] cells of hold paths under $::env(ECO_HOLD_GUARD) ps held out of the setup swaps"
    set_dont_touch $guarded

    # A level may hold ports by case analysis for the setup swaps alone
    # (ECO_SETUP_CASE, pairs of port and value), as its functional mode
    # does in sign-off. The top's flow leaves scan_en free, and its paths
    # then read -140 ps at SS, which no mode of sign-off has (R28: sign-off
    # read -28.9 ps on the same database); the swaps chased them and left
    # the real paths.
    set setup_case {}
    if {[info exists ::env(ECO_SETUP_CASE)]} {
        set setup_case $::env(ECO_SETUP_CASE)
    }
    foreach {port value} $setup_case {
        set_case_analysis $value [get_ports $port]
    }
    if {[llength $setup_case]} {
        report_eco case
    }
    # ECO_SETUP_MARGIN covers the difference between this session's
    # parasitics and sign-off's extraction: on R28's routed top this view
    # read +8.4 ps after the swaps where sign-off read -1.0 ps on the same
    # path (cmsg_ready into a resend-queue clock gate).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose

    # The vt_swap sequence may also size a cell up (R28's top: BUFx3 to
    # BUFx6f and BUFx6f to BUFx12f), and a wider cell on a routed database
    # overlaps its neighbours and leaves its pins off the wires. Such a cell
    # takes the flavour that the resizer chose in its own size, or its own
    # master where that flavour is not at hand.
    set sized_back 0
    foreach inst [$block getInsts] {
        set was $cell_master([$inst getName])
        set now [[$inst getMaster] getName]
        if {$now eq $was} continue
        regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $was -> stem_was
        regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $now -> stem_now flavour_now
        if {![info exists stem_was] || ![info exists stem_now] || $stem_now ne $stem_was} {
            set target $was
            if {[info exists stem_was] && [info exists flavour_now]
                    && [[ord::get_db] findMaster $stem_was$flavour_now] ne "NULL"} {
                set target $stem_was$flavour_now
            }
            utl::info FLW 961 "eco: [$inst getName] sized to $now by the setup swaps, takes $target"
            swap_instance $inst $target
            incr sized_back
        }
        unset -nocomplain stem_was stem_now flavour_now
    }
    utl::info FLW 960 "eco: $sized_back cells sized by the setup swaps taken back to their own size"
    if {[llength $setup_case]} {
        report_eco case
    }
    foreach {port value} $setup_case {
        unset_case_analysis [get_ports $port]
    }
    unset_dont_touch $guarded
    report_eco setup

    # Slew: the driver of each pin over its limit takes the next faster
    # flavour (RVT, LVT, SLVT), which drives the same wire harder. R22's
    # routed lane had 16 pins up to 12 % over the 0.32 ns limit at SS.
    # The rounds work to 310 ps, 3 % under the libraries' 320 ps, since
    # sign-off read the lane's last pin 0.2 ps over where this view passed
    # it (R22). A driver that has no faster flavour gets faster inputs: the
    # drivers of its input pins take the next faster flavour.
    set_max_transition 310 [current_design]
    proc input_drivers {inst} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                lappend found [$driver getInst]
            }
        }
        return $found
    }
    set report_file $::env(REPORTS_DIR)/eco_slew_violators.rpt
    for {set round 1} {$round <= 4} {incr round} {
        report_check_types -max_slew -violators > $report_file
        set channel [open $report_file]
        set text [read $channel]
        close $channel
        set drivers {}
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
            # The database holds the flat net; STA's net of a pin inside a
            # module is that module's own
            if {![regexp {^(.*)/([^/]+)$} [string map {\\ {}} $pin_name] -> inst_name mterm_name]} continue
            set inst [$block findInst $inst_name]
            # The database keeps the escapes of a bus bit's brackets
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::warn FLW 969 "eco: no instance $inst_name for the slew pin $pin_name"
                continue
            }
            set iterm [$inst findITerm $mterm_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                lappend drivers [[$driver getInst] getName]
            }
        }
        set swapped 0
        foreach name [lsort -unique $drivers] {
            set inst [$block findInst $name]
            # A partition's output is repaired inside the partition
            if {[[$inst getMaster] isBlock]} {
                utl::warn FLW 983 "eco: slew at a load of the partition pin of $name, not repaired here"
                continue
            }
            set faster [flavour_step [[$inst getMaster] getName] 1]
            if {$faster ne ""} {
                swap_instance $inst $faster
                incr swapped
                continue
            }
            foreach source [input_drivers $inst] {
                if {[[$source getMaster] isBlock]} continue
                set faster [flavour_step [[$source getMaster] getName] 1]
                if {$faster ne ""} {
                    swap_instance $source $faster
                    incr swapped
                }
            }
        }
        utl::info FLW 978 "eco: slew round $round, [llength [lsort -unique $drivers]] drivers of pins over the limit, $swapped swapped faster"
        if {!$swapped} break
    }
    report_eco slew

    # Hold: on each path under ECO_HOLD_TARGET ps of hold, the cell with the most setup
    # slack (at least 5 ps, worst over its outputs) takes the next slower
    # flavour, unless that leaves a path through it with negative setup, and
    # the paths are read again.
    for {set round 1} {$round <= 6} {incr round} {
        set candidates {}
        foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_TARGET) -group_path_count 200 -endpoint_path_count 1] {
            set names {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {get_cells -quiet -of_objects $pin} cell] || ![llength $cell]} continue
                lappend names [get_full_name $cell]
            }
            lappend candidates [lsort -unique $names]
        }
        set swapped 0
        set done {}
        foreach names $candidates {
            set best ""
            set best_slack 5.0
            foreach name $names {
                # The database keeps the escapes of a bus bit's brackets
                set inst [$block findInst [string map {\\ {}} $name]]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
                }
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                if {[flavour_step [[$inst getMaster] getName] -1] eq ""} continue
                set slack 1e9
                foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
                    set pin_slack [get_property $output slack_max]
                    if {$pin_slack ne "" && $pin_slack ne "INF"} {
                        set slack [expr {min($slack, $pin_slack)}]
                    }
                }
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best ne "" && [lsearch $done [$best getName]] < 0} {
                set was [[$best getMaster] getName]
                set worst_before [worst_slack -max]
                swap_instance $best [flavour_step $was -1]
                lappend done [$best getName]
                # A swap is taken back if it leaves negative setup on a path
                # through the cell, or the view's worst setup below zero and
                # below where it was. The worst slack alone does not serve:
                # at the top the flow's constraints leave scan_en free, and
                # its paths read -108 ps there (R22).
                set after 1e9
                foreach output [get_pins -quiet -of_objects [get_cells -quiet [string map {\\/ /} [$best getName]]] \
                        -filter "direction == output"] {
                    set pin_slack [get_property $output slack_max]
                    if {$pin_slack ne "" && $pin_slack ne "INF"} {
                        set after [expr {min($after, $pin_slack)}]
                    }
                }
                if {$after < 0.0 || [worst_slack -max] < min(0.0, $worst_before)} {
                    swap_instance $best $was
                    utl::info FLW 968 "eco: [$best getName] kept as $was, slower it breaks setup"
                } else {
                    incr swapped
                }
            }
        }
        utl::info FLW 979 "eco: hold round $round, [llength $candidates] paths under $::env(ECO_HOLD_TARGET) ps, $swapped cells swapped slower"
        if {!$swapped} break
    }
    report_eco hold

    # The swaps are applied to the base database in a session without the
    # router (flow/common/eco_apply.tcl says why); this session's database
    # is not written.
    set swaps [open $::env(RESULTS_DIR)/eco_swaps.txt w]
    set changed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell_master([$inst getName])} {
            puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
            incr changed
        }
    }
    close $swaps
    utl::info FLW 977 "eco: $changed cells change flavour"
    puts $report "swap     $changed cells changed flavour"
    set ::env(ECO_BASE_ODB) $base/6_final.odb
    set ::env(ECO_SWAPS)    $::env(RESULTS_DIR)/eco_swaps.txt
    set ::env(ECO_OUT_ODB)  $::env(RESULTS_DIR)/6_1_fill.odb
    puts [exec openroad -no_splash -exit -threads 1 [file join $eco_dir eco_apply.tcl] 2>@1]
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
    close $report
    exit
}

# Cells and their nets before the repair
remove_fillers
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set net_before([$net getName]) [lsort $pins]
}

# Clock pins far from their leaf (flow/common/clock_leaves.tcl). The lane
# now builds these leaves with its tree (flow/are_lane/post_cts.tcl); a
# level that sets ECO_CLOCK_SINK_REACH gets them here. The new cells are not
# locked, so the legalisation below places them.
if {[info exists ::env(ECO_CLOCK_SINK_REACH)] && $::env(ECO_CLOCK_SINK_REACH) ne ""} {
    source [file join $eco_dir clock_leaves.tcl]
    far_clock_leaves $::env(ECO_CLOCK_SINK_REACH) 8.0 eco_clkleaf
}

# Repair
# Sign-off's extraction and corners found 26 to 29 slew misses where this
# stage's own view found 2 (R12), so slew is repaired to 20 % under the limit.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose

# Setup by threshold-voltage swaps only. A swap keeps the cell's footprint
# and pins, so the routed wires stay. In R17 the full move set repaired the
# lane to +15.3 ps on its estimate and the reroute of what it changed left
# -28.5 ps; swaps alone took the same database from -12.2 to +15.3 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
repair_timing -hold -hold_margin 10 -verbose
report_eco repair

# Legalisation moves only new and resized cells
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A level that sets ECO_FRESH_ROUTE routes the repaired database afresh
# through the flow's own route stages (global route with its repair, then
# detailed route) in the variant eco, which read 4_cts.odb. The top's ECO
# route on the old wires stopped on DRT-1231 and, rerouted in full on the old
# guides in the same session, kept 344 violations from its 3rd iteration on
# (R20 trial), 320 of them more than 1 um from any cell that the ECO added
# or changed; the route stage had taken the same placement less those 204
# cells to 0 violations in its 4th iteration.
if {[env_var_equals ECO_FRESH_ROUTE 1]} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    utl::info FLW 974 "eco: repaired placement written for a fresh route"
    orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
    file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/4_cts.sdc
    close $report
    exit
}

# Wires off every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        lappend pins $name/[[$iterm getMTerm] getName]
        if {![info exists cell_before($name)]
            || $cell_before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            set moved 1
        }
    }
    set name [$net getName]
    if {$moved || ![info exists net_before($name)] || $net_before($name) ne [lsort $pins]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 970 "eco: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Detailed route with the flow's settings
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A violation that is left names nets whose old wires block the new ones.
# Their wires are removed and the route is run again, up to three times.
# A pin without access point (DRT-1231) stops the router on a net that it
# ripped up but had not analysed. Removing that net alone let the next round
# stop on another pin (R19 top, three rounds), so every signal wire is
# removed and the whole block is routed again on the global-route guides.
for {set round 1} {$round <= 3} {incr round} {
    set blocked {}
    if {[catch {detailed_route {*}$arguments} message]} {
        # The Tcl error holds only the message id; the pin is in the log.
        set logged ""
        if {$message eq "DRT-1231" && [info exists ::env(LOG_DIR)]} {
            foreach log [glob -nocomplain $::env(LOG_DIR)/*eco*.log] {
                set file [open $log]
                append logged [read $file]
                close $file
            }
        }
        if {![regexp {No access point for (\S+)/([^/\s]+) } "$message $logged" -> inst_name pin_name]
            && ![regexp {.*Pin (\S+)/([^/\s]+) does not have access point} "$message $logged" -> inst_name pin_name]} {
            error $message
        }
        if {[$block findInst $inst_name] eq "NULL"} {
            error "eco: $message on $inst_name/$pin_name, an instance that the database does not hold"
        }
        utl::warn FLW 973 "eco: route round $round, no access point for $inst_name/$pin_name, every signal net rerouted"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend blocked [$net getName]
            }
        }
        continue
    } else {
        set drc [open $::env(REPORTS_DIR)/eco_drc.rpt]
        foreach {-> name} [regexp -all -inline {net:(\S+)} [read $drc]] {
            lappend blocked [string map {\\ {}} $name]
        }
        close $drc
    }
    if {$blocked eq ""} break
    utl::warn FLW 971 "eco: route round $round, [llength [lsort -unique $blocked]] nets rerouted"
    foreach name [lsort -unique $blocked] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {$blocked ne ""} {
    utl::error FLW 972 "eco: detailed route left violations, see eco_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# Slack on the extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco.spef
report_eco after
close $report

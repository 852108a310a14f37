# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its partitions
# ----------------------------------------------------------------------------
# sta -no_splash -exit scripts/flat_timing.tcl, one session for each mode
# (FLAT_MODE func or shift) and corner (FLAT_CORNER SS or FF). The files are
# named as flat_design.tcl says. FLAT_SLACK_MARGIN_PS raises the slack that
# passes above 0.

set check_name flat_timing
set corners    {SS FF}
source [file join [file dirname [info script]] flat_design.tcl]

set margin [setting FLAT_SLACK_MARGIN_PS 0]
set report_file [file join $work flat_${mode}_${corner}.rpt]
set report [open $report_file w]

proc section {title} {
    puts $::report "\n[string repeat = 78]\n$title\n[string repeat = 78]"
}

# Report text of one STA command, into the report file
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} error]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$command: $error"
    }
    puts $::report $text
    return $text
}

# On-chip variation, set here again so that the run does not rest on the SDC
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# ============================================================================
# Report
# ============================================================================

puts $report "Flat timing of are_top, mode $mode, corner $corner"
dict for {level entry} $files {
    puts $report [format "  %-8s %s\n           %s" $level [dict get $entry netlist] [dict get $entry spef]]
}

# Loads of a driver pin, from its wire edges in the timing graph
proc load_count {name} {
    set pin [get_pins -quiet $name]

    # A port's own object has no timing vertices, its top-level pin does
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::find_pin $name]
    }
    if {$pin eq ""} {
        return 1
    }
    set loads 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    return $loads
}

# A driver without loads, such as a tie cell left on a stitched scan output,
# needs no parasitics and is not counted. The loads are read from the timing
# graph, which a first search builds.
worst_slack -max
section "Parasitic annotation"
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "the parasitic annotation report gives no count of unannotated drivers"
}
set unannotated 0
set partial 0
set part ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> part]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    if {$part eq "unannotated" && [load_count $driver] > 0} {
        incr unannotated
    } elseif {$part eq "partially unannotated"} {
        incr partial
    }
}

section "Constraint check"
set checked [captured {check_setup -verbose -no_clock -unconstrained_endpoints -loops}]
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked register} $checked -> unclocked

# check_setup lists an endpoint reached only from an unclocked input, such as
# a reset synchronizer's first stage under set_max_delay, although a path
# delay bounds it. Each listed endpoint is looked up once more for a path.
set unconstrained 0
set listing 0
foreach line [split $checked \n] {
    if {[regexp {unconstrained endpoints?\.$} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
        set listing [expr {$listing && [regexp {^\s+\S} $line]}]
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq "" || ![llength [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]]} {
        incr unconstrained
    }
}

set failures {}
if {$unannotated > 0} {
    lappend failures "$unannotated drivers without parasitics"
}
if {$partial > 0} {
    lappend failures "$partial drivers with parasitics for part of their loads"
}
if {$unclocked > 0} {
    lappend failures "$unclocked register clock pins without a clock"
}

# In shift the case analysis on scan_en leaves the functional inputs of the
# scan flops unconstrained, so endpoints are counted in func alone.
if {$mode eq "func" && $unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints"
}

# Worst slack and total negative slack
set summary {}
foreach {side name} {max setup min hold} {
    section "Worst $name path"
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $name path found"
    }
    set worst [get_property [lindex $paths 0] slack]
    set total [total_negative_slack -$side]
    captured [list report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    dict set summary $name [list $worst $total]
    if {$worst < $margin} {
        lappend failures [format "%s slack %.1f ps, below %s ps" $name $worst $margin]
    }
}

# Paths through the partition ports, each way
set crossing {}
foreach {instance module} $partitions {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins $instance/*] {
            if {[get_property $pin direction] eq $direction && [get_name $pin] ne "clk"} {
                lappend pins $pin
            }
        }
        foreach {side name} {max setup min hold} {
            section "Worst $name path through the ${direction}s of $instance"
            set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                fail "no $name path through the ${direction}s of $instance"
            }
            # Path objects last only until the next search, so they are read first.
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            lappend crossing [list $instance $direction $name $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            captured [list report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1]
            if {$slack < $margin} {
                lappend failures [format "%s slack %.1f ps through the %ss of %s" $name $slack $direction $instance]
            }
        }
    }
}
close $report

# ============================================================================
# Summary
# ============================================================================

puts "Flat timing, mode $mode, corner $corner (ps), report $report_file"
puts [format "  %-6s %9s %11s" check WNS TNS]
dict for {name values} $summary {
    lassign $values worst total
    puts [format "  %-6s %9.1f %11.1f" $name $worst $total]
}
puts [format "  %-10s %-7s %-6s %8s  %s" instance ports check slack "startpoint -> endpoint"]
foreach entry $crossing {
    lassign $entry instance direction name slack start end
    puts [format "  %-10s %-7s %-6s %8.1f  %s -> %s" $instance ${direction}s $name $slack $start $end]
}
puts "  drivers without parasitics $unannotated, partly without $partial, unclocked register pins $unclocked, unconstrained endpoints $unconstrained"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    puts "flat_timing: FAIL"
    exit 1
}
puts "flat_timing: PASS"

# ----------------------------------------------------------------------------
# clock_report.tcl  Core clock insertion delay and skew, flat
# ----------------------------------------------------------------------------
# sta -no_splash -exit scripts/clock_report.tcl, one session for each corner
# (FLAT_CORNER SS, TT or FF) in the func mode. The files are named as
# flat_design.tcl says. CLOCK_INSERTION_LIMIT_PS and CLOCK_SKEW_LIMIT_PS
# can tighten the limits.
#
# Insertion delay is the arrival of the rising edge of clk at a sink, from
# the clk port, with no derate: the limits are on the tree itself, and the
# flat timing run holds the derated paths.

set check_name clock_report
set corners    {SS TT FF}
set env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS 595]
set skew_limit      [setting CLOCK_SKEW_LIMIT_PS 100]
unset_timing_derate

# ============================================================================
# Sinks
# ============================================================================

proc level_of {name} {
    foreach {instance module} $::partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        fail "[get_full_name $pin] has no arrival of clk"
    }
    return $time
}

# Register files, by their clock pins
set macros {}
foreach cell [get_cells -hierarchical * -filter {ref_name =~ fakeregfile_*}] {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            dict lappend macros $name [get_name $pin] [arrival $pin]
        }
    }
}

# Flops and latches on clk, the register files left out
set flops {}
foreach pin [all_registers -clock clk -clock_pins] {
    set full [get_full_name $pin]
    set instance [string range $full 0 [expr {[string last / $full] - 1}]]
    if {[dict exists $macros $instance]} {
        continue
    }
    dict lappend flops [level_of $instance] [arrival $pin]
}

# ============================================================================
# Report
# ============================================================================

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

foreach level {top u_lane0 u_lane1 u_lane2 u_lane3 u_tracker} {
    if {![dict exists $flops $level]} {
        fail "no flop of $level is clocked by clk"
    }
}

# Four register files in each lane and two in the tracker
foreach {instance module} $partitions {
    set found 0
    foreach name [dict keys $macros] {
        if {[level_of $name] eq $instance} {
            incr found
        }
    }
    set expected [dict get {are_lane 4 are_tracker 2} $module]
    if {$found != $expected} {
        fail "$found register files clocked in $instance, $expected expected"
    }
}

puts "Clock clk at $corner, insertion delay from the clk port (ps)"
puts ""
puts [format "  %-10s %7s %7s %7s %7s %7s" level flops min mean max spread]
set all_sinks {}
dict for {level times} $flops {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend all_sinks {*}$times
    puts [format "  %-10s %7d %7.1f %7.1f %7.1f %7.1f" $level [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}

# Advance: the mean insertion of the level's flops less the pin's
puts ""
puts [format "  %-38s %-6s %9s %9s" "register file" pin insertion advance]
dict for {name pins} $macros {
    set flop_mean [mean [dict get $flops [level_of $name]]]
    foreach {pin time} $pins {
        lappend all_sinks $time
        puts [format "  %-38s %-6s %9.1f %9.1f" $name $pin $time [expr {$flop_mean - $time}]]
    }
}

set latest   [tcl::mathfunc::max {*}$all_sinks]
set earliest [tcl::mathfunc::min {*}$all_sinks]
set skew     [expr {$latest - $earliest}]
puts ""
puts [format "  core sinks %d, register files %d" [llength $all_sinks] [dict size $macros]]
puts [format "  latest insertion %.1f ps, limit %s ps" $latest $insertion_limit]
puts [format "  skew over all core sinks %.1f ps (%.1f to %.1f), limit %s ps" $skew $earliest $latest $skew_limit]

set failures {}
if {$latest > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %s ps at %s" $latest $insertion_limit $corner]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps at %s" $skew $skew_limit $corner]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"

# ----------------------------------------------------------------------------
# flat_design.tcl  Top and partitions linked flat, with parasitics
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl and clock_report.tcl in sta. The caller sets
# check_name and the corners it runs at; FLAT_MODE and FLAT_CORNER choose one.
# FLAT_TOP_NETLIST, FLAT_LANE_NETLIST and FLAT_TRACKER_NETLIST name the final
# netlists, FLAT_TOP_SPEF, FLAT_LANE_SPEF and FLAT_TRACKER_SPEF their
# parasitics at the corner, FLAT_WORK the folder for reports and Liberty copies.

proc fail {message} {
    puts "FAIL  $message"
    puts "$::check_name: FAIL"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set work       [setting FLAT_WORK]
set sdc        [setting FLAT_SDC constraints/are_top.sdc]
set libdir     [setting FLAT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set partitions {u_lane0 are_lane u_lane1 are_lane u_lane2 are_lane u_lane3 are_lane u_tracker are_tracker}

if {$mode ni {func shift} || $corner ni $corners} {
    fail "mode $mode at corner $corner is not one of func, shift at [join $corners {, }]"
}
file mkdir $work

# ============================================================================
# Files
# ============================================================================

set files {}
foreach level {top lane tracker} {
    set upper [string toupper $level]
    dict set files $level netlist [setting FLAT_${upper}_NETLIST]
    dict set files $level spef    [setting FLAT_${upper}_SPEF]
}
dict for {level entry} $files {
    dict for {kind path} $entry {
        if {![file isfile $path]} {
            fail "$level $kind $path not found"
        }
    }
}

# ============================================================================
# Libraries
# ============================================================================
# The clock gates' falling arc holds a 'when' condition that OpenSTA turns
# off wherever ENA or SE is held at 1, which leaves the registers behind the
# gate untimed. A copy of the sequential Liberty without it is read instead.

# The releases are those that the platform reads; the kit also holds a later
# SIMPLE library at FF only.
suppress_msg 1212
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail "no $group $vt Liberty of $release at $corner in $libdir"
        }
        lappend libraries [lindex $found 0]
    }
}
foreach path $libraries {
    if {[string match *_SEQ_* $path]} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text
        set path [file join $work [file tail $path]]
        set handle [open $path w]
        puts -nonewline $handle $text
        close $handle
    }
    read_liberty $path
}

# The register files have a typical view only, used at every corner
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    if {![file isfile $libdir/$macro.lib]} {
        fail "$libdir/$macro.lib not found"
    }
    read_liberty $libdir/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach level {lane tracker top} {
    read_verilog [dict get $files $level netlist]
}
if {![link_design are_top]} {
    fail "are_top does not link"
}

read_spef [dict get $files top spef]
foreach {instance module} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        fail "are_top has no instance $instance"
    }
    set level [expr {$module eq "are_lane" ? "lane" : "tracker"}]
    read_spef -path $instance [dict get $files $level spef]
}

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {[catch {source $sdc} error]} {
    fail "$sdc: $error"
}
set_propagated_clock [all_clocks]

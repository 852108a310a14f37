# ----------------------------------------------------------------------------
# port_slack.tcl  Slack that a partition keeps inside its port budgets
# ----------------------------------------------------------------------------
# sta -no_splash -exit scripts/port_slack.tcl, one session for each partition
# and corner. PORT_LEVEL names the partition, PORT_CORNER the corner (setup
# is read at SS, hold at FF), PORT_NETLIST and PORT_SPEF its final netlist
# and the parasitics at that corner, PORT_WORK a folder for Liberty copies.
# The partition's own constraints are read in func mode, so the slack is
# that left inside the budgets of the integration notes, section 2. Prints
# one line for the worst path from any input port and one to any output
# port, and fails if a file is missing or either group has no timed path.

set check_name port_slack
set corners    {SS FF}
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

set level   [setting PORT_LEVEL]
set corner  [setting PORT_CORNER]
set netlist [setting PORT_NETLIST]
set spef    [setting PORT_SPEF]
set work    [setting PORT_WORK]
set libdir  [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
if {$corner ni $corners} {
    fail "corner $corner is not one of [join $corners {, }]"
}
foreach path [list $netlist $spef constraints/$level.sdc] {
    if {![file isfile $path]} {
        fail "$path not found"
    }
}
file mkdir $work

# Libraries as the flat check reads them: the clock gate's 'when' condition
# is taken out of the sequential Liberty, so registers behind a gate whose
# enable is tied stay timed
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail "no $group $vt Liberty of $release at $corner in $libdir"
        }
        set path [lindex $found 0]
        if {$group eq "SEQ"} {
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
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $libdir/$macro.lib
}

read_verilog $netlist
if {![link_design $level]} {
    fail "$level does not link"
}
read_spef $spef
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {[catch {source constraints/$level.sdc} error]} {
    fail "constraints/$level.sdc: $error"
}
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
foreach {ports group} [list [all_inputs -no_clocks] inputs [all_outputs] outputs] {
    set option [expr {$group eq "inputs" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        fail "$level: no timed path $option its $group at $corner"
    }
    set path [lindex $paths 0]
    puts [format "%-12s %-7s %-5s %8.1f ps  %s -> %s" $level $group $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "$check_name: done"

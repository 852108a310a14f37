# ----------------------------------------------------------------------------
# synth_blackboxes.tcl  Partition instances without parameters
# ----------------------------------------------------------------------------
# The black boxes of the partitions carry the defaults of their parameters,
# which no later netlist reader accepts on a cell. The top overrides none, so
# they are dropped.

foreach partition {are_lane are_tracker} {
    set dumped [tee -q -s result.string dump t:$partition]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
        setparam -unset $name t:$partition
    }
}

# ----------------------------------------------------------------------------
# synth_canonicalize.tcl  Partition black boxes and the kept reset tree
# ----------------------------------------------------------------------------

# Partition black boxes
# They carry the defaults of their parameters, which no later netlist reader
# accepts on a cell. The top overrides none, so they are dropped.
foreach partition {are_lane are_tracker} {
    set dumped [tee -q -s result.string dump t:$partition]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
        setparam -unset $name t:$partition
    }
}

# Reset tree
# Every register of the reset tree loads the synchronizer's output, so
# opt_merge would fold them into one flop that drives all partitions and
# regions. They are mapped to single-bit flops here, where a keep holds each
# one (a keep on a vector register is lost when it is split into bits).
techmap {are_reset*/t:$dff}
setattr -set keep 1 {are_reset*/t:$_DFF_*}

# ----------------------------------------------------------------------------
# cts_macro_clocks.tcl  Register-file clock pins off the tree builder
# ----------------------------------------------------------------------------
# The tree builder puts SRAM clock pins on a macro tree of their own, which
# clocks them well ahead of the registers. Their pins are taken off the
# clock net here and hung on the register tree by post_cts.tcl.

set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
utl::info FLW 950 "cts_macro_clocks: [llength $::macro_clock_pins] register-file clock pins set aside"

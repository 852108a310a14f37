# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ----------------------------------------------------------------------------
# Synthesis maps the registers to DFFHQNx1..x3 (DFFHQx4 is barred, since it
# has no scan twin). SDFHx1..x3 of the same Vt have the same QN output, so
# the swap keeps the function. SE goes to scan_en at once. SI stays open
# until scan_stitch.tcl orders the chains by location after placement.
# scan_replace is not used, because it crashes on ASAP7.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "scan_swap: port scan_en drives no net"
}

set swapped 0
set area_before 0
set area_after  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # Same name, same place, same nets on CLK, D and QN
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    incr swapped
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after  [expr {$area_after + [$twin getWidth] * [$twin getHeight]}]
}

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain]} {
    utl::error FLW 911 "scan_swap: registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 912 [format "scan_swap: %d flops swapped, cell area +%.1f um2" \
    $swapped [expr {($area_after - $area_before) / $dbu2}]]

# ----------------------------------------------------------------------------
# floorplan_faults.tcl  Lane placement with two floorplan faults
# ----------------------------------------------------------------------------
# Turns the westmost register file from MY to R0, so that its pins face away
# from the pin channel, and moves in_data[0] to the east edge. Run with the
# placed lane as -db; writes FAULT_DB, which check_floorplan.py must reject.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Register file turned
set westmost ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin]} {
            set westmost $inst
        }
    }
}
$westmost setPlacementStatus PLACED
$westmost setOrient R0
$westmost setPlacementStatus FIRM

# Data pin on the east edge
set bterm [$block findBTerm "in_data\[0\]"]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {[[$block getDieArea] xMax] - $width}]
set y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
$bpin setPlacementStatus PLACED

write_db $::env(FAULT_DB)

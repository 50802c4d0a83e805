# ==========================================================================
# floorplan_bad.tcl : placed quarter with a turned bank and a moved pin
# ==========================================================================

# Writes a copy of the placed quarter in which one bank stands unflipped,
# with its clock pin at the north end, and one pixel pin sits on the north
# edge. The floorplan check must reject both.
read_db $::env(BUILD)/detail_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

set pin [lindex [[$block findBTerm {pix_data[5]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer $x [expr {$top - 192}] [expr {$x + 24}] $top

write_db $::env(BUILD)/floorplan_bad.odb

# ==========================================================================
# floorplan_top_bad.tcl : placed top with an unmirrored east quarter and a
# pixel pin out of line
# ==========================================================================

# Writes a copy of the placed top in which the third quarter stands in R0,
# its read ports turned away from the centre column, and pixel pin 5 sits
# one M5 track east of the quarter pin it feeds. The floorplan check must
# reject both.
read_db $::env(BUILD)/detail_place.odb
set block [ord::get_db_block]

set quarters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "roi_quarter"} {
        lappend quarters [list [[$inst getBBox] xMin] $inst]
    }
}
set third [lindex [lsort -integer -index 0 $quarters] 2 1]
$third setPlacementStatus PLACED
$third setOrient R0
$third setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {pix_data[5]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set box [list [expr {[$shape xMin] + $step}] [$shape yMin] [expr {[$shape xMax] + $step}] [$shape yMax]]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer {*}$box

write_db $::env(BUILD)/floorplan_top_bad.odb

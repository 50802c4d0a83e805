# ==========================================================================
# tapcell.tcl : well taps and end caps around the macros
# ==========================================================================

source flow/platform.tcl
open_stage $build/scan_swap.odb

# Rows are cut around each macro by the widest halo that the floorplan gave.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set halo_x    0
set halo_y    0
foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {![[$inst getMaster] isBlock] || $halo eq "NULL"} continue
    set halo_x [expr {max($halo_x, [$halo xMin], [$halo xMax])}]
    set halo_y [expr {max($halo_y, [$halo yMin], [$halo yMax])}]
}

# Sign-off allows 30 um from any cell to a tap. Taps every 25 um in a row,
# staggered between rows, keep each cell within about 13 um.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   [expr {$halo_x / double($dbu)}] \
    -halo_width_y   [expr {$halo_y / double($dbu)}]

report_stage tapcell
write_db $build/tapcell.odb

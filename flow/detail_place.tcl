# ==========================================================================
# detail_place.tcl : legal placement and the checks of a placed level
# ==========================================================================

source flow/platform.tcl
open_stage $build/scan_stitch.odb

# The stitched scan nets are new, and some cross the die, so they get their
# buffers before the cells are legalized.
estimate_parasitics -placement
repair_design

# Lockup latches and the new buffers join the supply nets.
global_connect

# A repair buffer on a net that crosses a hardened block lies far from any
# row, so cells may move up to 200 um to a legal site.
detailed_placement -max_displacement {200 150}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constrained
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net {*}[expr {$supply_feed eq "bumps" ? "-dont_require_terminals" : ""}]
}

report_stage detail_place
write_db $build/detail_place.odb
write_def $build/detail_place.def

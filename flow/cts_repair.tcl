# ==========================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/cts.odb

# The constraints are read again with the tree built, so port delays now
# count from the registers' mean arrival at each corner.
estimate_placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin {*}$tree_setup_repair
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_placement
report_stage cts_repair
write_db $build/cts_repair.odb

# ==========================================================================
# shift_hold.tcl : scan enable tree and shift path hold repair
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/cts_repair.odb

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so the registers behind the gates would have no shift hold
# check here. The test mode stays free in this session: every chain hop
# is then timed, through open gates, as sign-off times it.
unset_case_analysis [get_ports test_mode]

# The scan enable is constant in the functional mode, so its tree is
# buffered here, where it switches.
estimate_placement
repair_electrical
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_placement
report_stage shift_hold
write_db $build/shift_hold.odb

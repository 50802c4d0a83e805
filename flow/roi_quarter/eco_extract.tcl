# ==========================================================================
# eco_extract.tcl : roi_quarter clock drivers to resize on the routed
# partition, chosen on its extracted wires in a session of their own
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/detail_route.odb

# Extraction rewrites the routed wires in the session's database, so this
# session writes only the list of drivers (flow/dongola_roi/eco_extract.tcl).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_clock_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_clock_before.spef
}

# The partition's clock tree holds its clock-path slew to the constraints'
# 70 ps at SS on the tree's estimates, but on the second closure's routed
# wires the 16 loads of the root buffer of u_extractor0's coarse clock
# (BUFx12f) read 59.0 to 71.0 ps (make report-slew, runs/release_1.0.rst).
# Each clock driver whose loads see more than eco_clock_slew at SS takes the
# next size (choose_clock_drivers in flow/tree.tcl). On the routed
# partition of the release build, that driver one size up took its loads to
# 49.7 to 63.4 ps at SS, their arrival within 0.3 ps, setup +11.5 ps and hold
# +4.6 ps (runs/top_eleventh_pass.rst, section 9). The partition resizes
# rather than splits (eco_clock_split above any slew seen), since a split
# moves half of the loads to a copy with a wire of its own and so changes
# their arrival. The partition has no trunk: clock_trunk names its clock,
# whose buffers hold no trunk, port or feed name.
set clock_trunk     clk
set clock_sizes     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_sizes      {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set eco_clock_slew  65
set eco_clock_split 1000
choose_clock_drivers $build/eco_clock_sizes.txt

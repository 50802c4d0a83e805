# ==========================================================================
# tree_settings.tcl : roi_quarter settings of the stages after placement
# ==========================================================================

# clock tree: LVT buffers, the banks hung on the register tree
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_macro         fakeram_256x128
set bank_clock_buffer  BUFx4_ASAP7_75t_L
set block_buffer_delay 20
set clock_tree_options {}
# Each bank's buffer hangs on the net above its nearest register leaf, with
# no lead. A lead of 40 ps with leaf clusters of 30 um (second partition
# pass) met hold but missed setup by 164.8 ps on the read select, so the
# partition keeps the tree of its first pass.
set bank_clock_lead    {}
# The partition's clock gates stay on the tree builder's own gate tree:
# across 185 um its delay buffers cost about 36 ps.
set gate_clocks        {}

# repair after the tree; hold keeps 15 ps for the flat timing of both levels,
# and setup at global route 30 ps for the extracted wires
set setup_margin        5
set route_setup_margin  30
set max_fanout          24
set slew_margin         20
set hold_margin         15
set hold_buffer_percent 30
set tree_setup_repair   {-repair_tns 100}

# routing
set route_adjustments  {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

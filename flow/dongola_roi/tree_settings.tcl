# ==========================================================================
# tree_settings.tcl : Dongola-ROI settings of the stages after placement
# ==========================================================================

# clock tree: LVT buffers, the banks hung on the register tree
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_macro         fakeram_256x128
set bank_clock_buffer  BUFx4_ASAP7_75t_L
set bank_clock_lead    40
set block_buffer_delay 20
# Larger clusters of clock gates and registers take a level or two off the
# trees across the 843 um band.
set clock_tree_options {-macro_clustering_size 16 -macro_clustering_max_diameter 150 -sink_clustering_size 24 -sink_clustering_max_diameter 60}
# The core clock's gates leave the tree builder's gate tree for the
# register tree, and its delay buffers are taken out (see cts.tcl). The APB
# clock's 48 gates and 246 free registers keep the tree builder's tree.
set gate_clocks        {clk}
# clock ports that get a buffer of their own beside the pin
set port_clock_buffers {clk}
# Rounds of gate buffer moves, the offset in ps that a move needs, and the
# highest tree level that a gate buffer may join: levels 0 and 1 are the
# trunk across the band, whose every load moves all registers.
set gate_rounds        3
set gate_tolerance     10
set gate_top_level     2
# at most this many gates share a gate buffer, whose delay and wire are
# taken as this many ps when a net is first chosen
set gate_group         8
set gate_buffer_delay  35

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
set route_adjustments  {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ==========================================================================
# tree_settings.tcl : roi_quarter settings of the stages after placement
# ==========================================================================

# clock tree: LVT buffers, the banks hung on the register tree
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_macro          fakeram_256x128
set bank_clock_buffer   BUFx12f_ASAP7_75t_L
set block_buffer_delay  20
# Leaf clusters of at most 30 um; a wider one left five read registers
# 45 um from their leaf buffer, with 134 ps of clock slew at TT.
set clock_tree_options  {-sink_clustering_max_diameter 30}
# The banks are clocked ahead of their nearest register leaf, so that their
# 50 ps input hold needs fewer delay cells. Lead and flop spread together
# stay within the 100 ps skew limit. A BUFx4 took 72 ps to a bank's 25 fF
# clock pin at SS, with an 86 ps edge, so the bank buffer is a BUFx12f, fed
# by a second one beside the driver of the tree net whose measured arrival
# best meets the lead.
set bank_clock_lead     30
set bank_lead_measured  1
# The partition's clock gates stay on the tree builder's own gate tree:
# across 185 um its delay buffers cost about 36 ps. That tree clocked the
# gated registers up to 20 ps before the free ones at SS, so each early gate
# gets BUFx4 buffers in front of it, about 22 ps each.
set gate_clocks         {}
set gate_balance_buffer BUFx4_ASAP7_75t_L
set gate_delay_step     22
set gate_tolerance      5
set gate_rounds         4
# The clk port's driving cell gave the wire to the root buffer a 114 ps edge
# at SS, so a buffer at the port takes the wire.
set port_clock_buffers  {clk}
# Scan flops follow their clock leaves; in the first pass 2,274 of the
# 2,782 hold buffers sat on scan inputs between leaves.
set scan_reorder        1

# repair after the tree; hold keeps 6 ps for the flat timing of both levels,
# and setup at global route 30 ps for the extracted wires. A hold margin of
# 15 ps took 1,833 hold buffers after the tree, against 459 with 6 ps.
# Slew keeps 30% for the routing after the ECO, which left a 444 ps edge at
# SS with 20%.
set setup_margin        5
set route_setup_margin  30
set max_fanout          24
set slew_margin         30
set hold_margin         6
set hold_buffer_percent 30
set tree_setup_repair   {-repair_tns 100}

# routing
set route_adjustments  {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ==========================================================================
# settings.tcl : Dongola-ROI flow settings by stage
# ==========================================================================

# floorplan
set quarter_halo       {2.0 2.0}
set buffer_halo        {1.0 2.0}

# routing, signals on M1 to M7, power alone on M8 and M9, fed by bumps on M9
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M5
set supply_feed        bumps
set supply_pin_layer   M9

# placement
# Routed after placement alone, 0.55 left 25,925 global routing overflows
# in the band east of the centre column, 0.45 left 51,826, 0.65 left 9,104
# and 0.75 left 799: packed closer, the cells take shorter wires
# (runs/top_tree_and_route.rst).
set place_density      0.75

# The top is repaired for setup after the clock tree only. Before it, a
# repair of its 10,539 failing endpoints had not ended a pass after 15 min.
set setup_repair       {}

# scan, chains east along the band and back to the west-edge pins
set chain_shape        rows
set scan_chains        8

# The APB clock's flops form the last chain alone, so that no chain changes
# clock. Each chain ends on a flop that its domain's reset clears.
set clock_chains       {pclk 7}
set chain_end          reset
set reset_nets         {clk {core_rst_n 0} pclk {apb_rst_n 0}}

# hardened blocks and their scan chains
set block_chains       {roi_quarter 4}

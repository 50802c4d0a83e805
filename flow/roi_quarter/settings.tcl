# ==========================================================================
# settings.tcl : roi_quarter flow settings by stage
# ==========================================================================

# floorplan
set start_utilization  0.52
set bank_halo          {1.0 2.0}

# routing, M1 to M6; the top reaches the supply pins on M6
set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4
set supply_feed        pins
set supply_pin_layer   M6

# placement
set place_density      0.55
set setup_repair       {-max_passes 4}

# scan, chains up the columns and back to the south-edge pins
set chain_shape        columns
set scan_chains        4

# hardened blocks and their scan chains
set block_chains       {}

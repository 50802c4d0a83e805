# ==========================================================================
# place.tcl : global placement and electrical repair
# ==========================================================================

source flow/platform.tcl
open_stage $build/pdn.odb

# Every port that switches gets a buffer. buffer_ports skips the test
# inputs, which the functional constraints hold constant, so those get
# theirs one at a time.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement

# slew, capacitance and fanout, then setup where the level asks for it
repair_design
if {[llength $setup_repair]} {
    repair_timing -setup {*}$setup_repair
}

# The scan inputs of the flops stay open until the chains are stitched, so
# constraints are checked after that step.
report_stage place
write_db $build/place.odb

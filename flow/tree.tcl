# ==========================================================================
# tree.tcl : settings and repairs of the stages on the built tree
# ==========================================================================

source flow/$design/tree_settings.tcl

# Hold repair. The platform's list bars the HB delay cells, which the
# other repairs should not use; hold repair may, since one of them does
# the work of several buffers.
proc repair_hold {} {
    global hold_margin hold_buffer_percent
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $delay_cells
}

# A stage on the built tree. Nets of high fanout, such as the read
# selects that fan out to every bank's data, are split by repair.
proc open_tree_stage {checkpoint} {
    global max_fanout
    open_stage $checkpoint 1
    set_max_fanout $max_fanout [current_design]
}

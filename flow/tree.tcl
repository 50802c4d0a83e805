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

# Slew, capacitance and fanout repair. The scan enable and test mode trees
# switch only in test, where the functional constraints hold them
# constant, so they are repaired with both free. The margin leaves room for
# the extracted wires.
proc repair_electrical {} {
    global slew_margin
    set held {}
    foreach port {scan_en test_mode} {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
        if {$value ne "X"} {
            unset_case_analysis [get_ports $port]
            lappend held $port $value
        }
    }
    repair_design -slew_margin $slew_margin
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

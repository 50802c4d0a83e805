# ==========================================================================
# scan_reset.tcl : flops that a held reset clears
# ==========================================================================

# A flop is cleared if its data input is constant while the reset nets are
# held active, the scan enable and test mode are low (the functional
# constraints hold them), and every clock gate before it is open. Reset is
# followed for a number of clock edges, and each edge adds the flops fed by
# those already cleared. Gives a dictionary of the cleared flops and the
# edge that clears each.
proc clock_gates_open {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set cell [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {[sta::pin_sim_logic_value [get_pins [$cell getName]/ENA]] ne "1"} {
                return 0
            }
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[$cell findITerm A] getNet]
        }
    }
    return 1
}

proc reset_cleared {flops reset_nets edges} {
    set block [ord::get_db_block]
    set held {}
    foreach {name value} $reset_nets {
        set driver [[$block findNet $name] getFirstOutput]
        lappend held [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set_case_analysis $value [lindex $held end]
    }

    set cleared {}
    for {set edge 1} {$edge <= $edges} {incr edge} {
        set found {}
        foreach inst $flops {
            if {[dict exists $cleared $inst]} continue
            set value [sta::pin_sim_logic_value [get_pins [$inst getName]/D]]
            if {$value in {0 1} && [clock_gates_open $inst]} {
                lappend found $inst $value
            }
        }
        foreach {inst value} $found {
            dict set cleared $inst $edge
            lappend held [get_pins [$inst getName]/QN]
            set_case_analysis [expr {!$value}] [lindex $held end]
        }
        puts "reset edge $edge: [expr {[llength $found] / 2}] flops cleared"
    }

    foreach pin $held {
        unset_case_analysis $pin
    }
    return $cleared
}

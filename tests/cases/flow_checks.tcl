# ==========================================================================
# flow_checks.tcl : each stop of the flow seen to fail on a defect
# ==========================================================================

source flow/platform.tcl
open_stage $build/detail_place.odb
set block [ord::get_db_block]

# Each defect must make its check raise an error; a check that passes here
# is itself broken.
proc expect_failure {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "caught $name: $message"
    } else {
        puts "FLOW CHECKS FAIL: $name passed a defect"
        exit 1
    }
}

# a constraint that matches nothing
expect_failure unmatched {
    read_constraints tests/cases/unmatched.sdc
}

# an unconstrained endpoint: an output that lost its output delay
read_constraints $::env(SDC)
expect_failure unconstrained {
    unset_output_delay -clock clk [get_ports {rd_data[0]}]
    check_constrained
}

# an illegal macro: a bank moved half out of the core
set bank [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
lassign [$bank getOrigin] x y
$bank setPlacementStatus PLACED
$bank setOrigin [expr {$x - 20000}] $y
$bank setPlacementStatus FIRM
expect_failure macro {
    check_macros
}
$bank setPlacementStatus PLACED
$bank setOrigin $x $y
$bank setPlacementStatus FIRM

# an unconnected supply pin
set cell [lindex [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 0]
[$cell findITerm VDD] disconnect
expect_failure supply {
    check_supplies
}

puts "FLOW CHECKS PASS: every defect was caught"

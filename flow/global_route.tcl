# ==========================================================================
# global_route.tcl : global routing and repair on routed estimates
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/shift_hold.odb

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A routing that keeps more overflow than the level allows after its
# congestion iterations stops the stage, with its database and congestion
# report kept for the reasons.
if {![info exists route_iterations]} {
    set route_iterations 50
}
if {![info exists route_overflow_limit]} {
    set route_overflow_limit 0
}

# Without room, the router takes the clock nets' non-default rules off
# itself, one round of congestion iterations at a time; a level may take
# them off first.
if {[info exists clock_ndr] && !$clock_ndr} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr dropped
        }
    }
    puts "non-default rules taken off $dropped clock nets"
}
tee -variable messages [list global_route \
    -congestion_iterations  $route_iterations \
    -congestion_report_file $build/reports/congestion.rpt \
    -allow_congestion \
    -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
    error "no congestion report from global routing"
}
if {$overflow > $route_overflow_limit} {
    write_db $build/global_route_congested.odb
    error "global routing left $overflow overflows (see reports/congestion.rpt)"
}
if {$overflow > 0} {
    puts "global routing left $overflow overflows, within the level's limit of $route_overflow_limit"
}

# ASAP7's technology gives no antenna rules, so there is nothing to repair.
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on the routed estimates, then the changed nets are routed again.
# A level may name fewer repairs (route_repairs) or none: each runs inside
# the router's incremental session, which reroutes every net a repair
# touches.
if {![info exists route_repairs]} {
    set route_repairs {electrical setup hold}
}
if {[llength $route_repairs]} {
    global_route -start_incremental
    if {"electrical" in $route_repairs} {
        repair_electrical
    }
    if {"setup" in $route_repairs} {
        repair_timing -setup -setup_margin $route_setup_margin {*}$tree_setup_repair
    }
    if {"hold" in $route_repairs} {
        repair_hold
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
} else {
    puts "global routing: no repair at this level"
}

estimate_parasitics -global_routing
report_stage global_route
write_db $build/global_route.odb

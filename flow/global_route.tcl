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
# them off first. A designed trunk keeps its rule.
if {[info exists clock_ndr] && !$clock_ndr} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && !([info exists trunk_rule] && [$rule getName] eq $trunk_rule)} {
            $net setNonDefaultRule NULL
            incr dropped
        }
    }
    puts "non-default rules taken off $dropped clock nets"
}

# One routing with its congestion iterations, stopped above the level's
# overflow limit.
proc route_all {report} {
    global build route_iterations route_overflow_limit
    tee -variable messages [list global_route \
        -congestion_iterations  $route_iterations \
        -congestion_report_file $build/reports/$report \
        -allow_congestion \
        -verbose]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
        error "no congestion report from global routing"
    }
    if {$overflow > $route_overflow_limit} {
        write_db $build/global_route_congested.odb
        error "global routing left $overflow overflows (see reports/$report)"
    }
    if {$overflow > 0} {
        puts "global routing left $overflow overflows, within the level's limit of $route_overflow_limit"
    }
}
route_all congestion.rpt

# ASAP7's technology gives no antenna rules, so there is nothing to repair.
estimate_parasitics -global_routing
report_stage global_route_before_repair
report_trunk_clock

# Repair on the routed estimates. A level may name fewer repairs
# (route_repairs) or none. Each runs inside the router's incremental
# session, which reroutes every net that a repair touches, or, with
# route_repair_session reroute, on the first routing's estimates, after
# which every net is routed again: at the top, the incremental session had
# not ended its first electrical pass over 96,381 nets after 25 minutes.
if {![info exists route_repairs]} {
    set route_repairs {electrical setup hold}
}
if {![info exists route_repair_session]} {
    set route_repair_session incremental
}

# Hold on the router's estimates keeps a margin of its own, measured
# against extraction (route_hold_margin), and a level may keep setup slack
# from its hold buffers (route_hold_setup_margin). Between two clocks whose
# trees the estimates place apart, a level may give the repair a larger
# hold uncertainty (route_hold_clock_uncertainty: from, to, ps).
if {![info exists route_hold_margin]} {
    set route_hold_margin $hold_margin
}
if {![info exists route_hold_setup_margin]} {
    set route_hold_setup_margin 0
}
if {![info exists route_hold_clock_uncertainty]} {
    set route_hold_clock_uncertainty {}
}

# The shift mode clocks both clocks from one source, so the functional
# constraints' hold exceptions on the crossings between them do not hold
# there. With route_shift_hold, they come off for the hold repair, which
# then covers the hold paths of both modes, and go back on after it.
if {![info exists route_shift_hold]} {
    set route_shift_hold 0
}
set hold_exceptions {}
foreach line [split [read_file $::env(SDC)] "\n"] {
    if {[regexp {^\s*set_false_path\s+-hold\s} $line]} {
        lappend hold_exceptions $line
    }
}

proc turn_hold_exceptions {state} {
    global hold_exceptions
    foreach line $hold_exceptions {
        if {$state eq "off"} {
            set line [regsub {^\s*set_false_path} $line unset_path_exceptions]
        }
        uplevel #0 $line
    }
}

# Outside the router's incremental session, every hold buffer made the
# router route the whole design again for the changed nets' parasitics
# (GlobalRouter::updateDirtyRoutes under RepairHold::makeHoldDelay; 4,972
# endpoints had not ended after 35 minutes at the top). There, changed nets
# are estimated from their placement until the second routing.
proc route_hold_repair {} {
    global hold_buffer_percent route_hold_margin route_hold_setup_margin route_hold_clock_uncertainty route_shift_hold route_repair_session
    if {$route_repair_session ne "incremental"} {
        est::set_parasitics_src placement
    }
    if {$route_shift_hold} {
        turn_hold_exceptions off
    }
    foreach {from to uncertainty} $route_hold_clock_uncertainty {
        set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] $uncertainty
    }
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold \
        -hold_margin        $route_hold_margin \
        -setup_margin       $route_hold_setup_margin \
        -max_buffer_percent $hold_buffer_percent
    set_dont_use $delay_cells
    foreach {from to uncertainty} $route_hold_clock_uncertainty {
        unset_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    if {$route_shift_hold} {
        turn_hold_exceptions on
    }
}

proc route_repair {repairs} {
    global route_setup_margin tree_setup_repair
    if {"electrical" in $repairs} {
        repair_electrical
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $route_setup_margin {*}$tree_setup_repair
    }
    if {"hold" in $repairs} {
        route_hold_repair
    }
    detailed_placement
    check_placement -verbose
}
if {![llength $route_repairs]} {
    puts "global routing: no repair at this level"
} elseif {$route_repair_session eq "incremental"} {
    global_route -start_incremental
    route_repair $route_repairs
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
} else {
    route_repair $route_repairs
    route_all congestion_repair.rpt
}

estimate_parasitics -global_routing
report_stage global_route
report_trunk_clock
if {$route_shift_hold} {
    turn_hold_exceptions off
    tee -file $build/reports/global_route_shift_hold.rpt {report_worst_slack -min}
    tee -file $build/reports/global_route_shift_hold.rpt -append {report_checks -path_delay min -group_path_count 10 -format end}
    turn_hold_exceptions on
}
write_db $build/global_route.odb

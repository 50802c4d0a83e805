# ==========================================================================
# eco_route_electrical.tcl : Dongola-ROI electrical check of the ECO's
# touched nets on their global routes, and buffers where they miss
# ==========================================================================

# Sourced by eco.tcl once the router's incremental session has ended and
# before detailed routing. The ECO's repairs estimate each net that they
# change from its placement. On the fifteenth pass the ECO's electrical
# repair put the repeater u_crossbar/wire29282 on a 42 um estimate, the
# session's global routing then took the net from its driver round a
# crowded area over about 130 um, and sign-off read 344.8 ps at SS at
# u_crossbar/wire29282/A, against 320 ps, on the routed wires
# (runs/top_fifteenth_pass.rst, section 8). Each touched net is therefore
# estimated again from its global route here, and a net with a pin over
# the check's limit at SS gets a buffer beside its driver, which then
# drives the long wire. The new cells are legalized with every other cell
# locked, and the nets that they touch are routed in a further session of
# the router and checked again.

# The check's limit lies route_slew_margin percent below the slew limit,
# since the extracted wires of detailed routing differ from the global
# route: run on the fifteenth pass's ECO inputs, the check read 311.1 ps
# at SS at u_crossbar/wire29282/A from the global route, where the
# extracted wires had given 344.8 ps, 10.8% more.
set route_slew_margin   15
set route_repair_buffer BUFx4f_ASAP7_75t_L
set route_repair_rounds 3

# Pins of the nets over the check's limit at SS, each with its net, slew
# and limit in ps, estimated from their global routes.
proc route_slew_over {nets} {
    global route_slew_margin
    set limit [route_slew_limit]
    # A net estimated alone (est::estimate_parasitic_net) kept its
    # placement estimate in a trial on the fifteenth pass's inputs; the
    # level's estimate from the global routes replaces it. It replaces the
    # extracted parasitics of the untouched nets too, which no later step
    # of the session reads.
    estimate_parasitics -global_routing
    set over {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]]
            set slew  [get_property $pin slew_max]
            if {![string is double -strict $slew]} continue
            if {$slew > $limit * (100 - $route_slew_margin) / 100.0} {
                lappend over [list $net [get_full_name $pin] $slew $limit]
            }
        }
    }
    return $over
}

# The check's limit: the least default_max_transition of the kit's
# libraries at SS, which every cell pin and the partitions' inputs take
# (flow/abstract.tcl).
proc route_slew_limit {} {
    global lib_dir
    set least ""
    foreach vt $::env(FLOW_VT) {
        foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib] {
            set channel [open $lib]
            set head [read $channel 20000]
            close $channel
            if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> value]} {
                error "eco route check: no default_max_transition in $lib"
            }
            if {$least eq "" || $value < $least} {
                set least $value
            }
        }
    }
    return $least
}

proc route_electrical_repair {touched} {
    global block route_repair_buffer route_repair_rounds route_slew_margin
    set nets [dict values $touched]
    set added 0
    for {set round 0} {1} {incr round} {
        set over [route_slew_over $nets]
        set over_nets [lsort -unique [lmap entry $over {lindex $entry 0}]]
        puts "eco route check: round $round, [llength $nets] nets, [llength $over] pins on [llength $over_nets] nets over their limit less $route_slew_margin% at SS on global routes"
        foreach entry [lsort -real -decreasing -index 2 $over] {
            lassign $entry net pin slew limit
            puts [format "eco route check: %s on %s %.1f ps (limit %.1f ps)" $pin [$net getName] $slew $limit]
        }
        if {![llength $over_nets]} break
        if {$round == $route_repair_rounds} {
            puts "eco route check: [llength $over_nets] nets still over after $round rounds"
            break
        }

        global_route -start_incremental
        est::set_parasitics_src placement
        set placed [dict create]
        foreach inst [$block getInsts] {
            dict set placed [$inst getName] [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]
        }
        set new_nets {}
        foreach net $over_nets {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                puts "eco route check: [$net getName] has no cell driver, left as it is"
                continue
            }
            # A clock net takes no data buffer: the clock sessions and
            # sign-off's clock checks judge it.
            if {[sta::is_clock [get_pins [timing_pin_name [$driver getInst] [[$driver getMTerm] getName]]]]} {
                puts "eco route check: [$net getName] is a clock net, left as it is"
                continue
            }
            lassign [iterm_centre $driver] x y
            set units [$block getDbUnitsPerMicron]
            set name eco_route_buffer_${round}_$added
            insert_buffer -buffer_cell $route_repair_buffer -net [sta::find_net [$net getName]] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name $name -net_name eco_route_net_${round}_$added
            incr added
            puts "eco route check: $name drives [$net getName] beside [[$driver getInst] getName]"
        }

        # Only the new buffers move, so that the other cells keep their
        # routes.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        # The nets of every new or moved cell are routed again.
        set changed [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set changed [$net getName] $net
            }
        }
        dict for {name net} $changed {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set nets [dict values $changed]
    }
    puts "eco route check: $added buffers added"
}

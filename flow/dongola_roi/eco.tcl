# ==========================================================================
# eco.tcl : Dongola-ROI repair on extracted wires, touched nets rerouted
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/detail_route.odb

set block [ord::get_db_block]

# ==========================================================================
# extracted parasitics
# ==========================================================================

# eco_extract.tcl extracts the routed wires in a session of its own.
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
report_stage eco_before

# ==========================================================================
# placement and connections before the repairs
# ==========================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc placement {inst} {
    return [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

set placed_before    [dict create]
set connected_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [placement $inst]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connected_before [$net getName] [net_pins $net]
}

# ==========================================================================
# repairs
# ==========================================================================

# The router's incremental session follows every change that the repairs
# make, and reroutes the changed nets when it ends. Inside it, removing a
# buffer stopped the setup repair with GRT-0703 (on wire23271 at the fifth
# pass), so buffers are not removed. Changed nets are estimated from their
# placement, since the session's routes of routed nets come from their
# wires, which reach some scan and data pins only in another grid cell
# (EST-0026). Unchanged nets keep their extracted parasitics.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
est::set_parasitics_src placement

repair_electrical
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Hold of both modes: the shift mode clocks pclk and clk from one source,
# so the functional hold exceptions on their crossings come off for the
# repair and go back on after it.
set hold_exceptions {}
foreach line [split [read_file $::env(SDC)] "\n"] {
    if {[regexp {^\s*set_false_path\s+-hold\s} $line]} {
        lappend hold_exceptions $line
    }
}
foreach line $hold_exceptions {
    uplevel #0 [regsub {^\s*set_false_path} $line unset_path_exceptions]
}
repair_hold
foreach line $hold_exceptions {
    uplevel #0 $line
}

# ==========================================================================
# placement of the new and resized cells
# ==========================================================================

# Every cell that the repairs left as it was is locked while the others
# are legalized, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==========================================================================
# touched nets
# ==========================================================================

# A net is touched when its pins changed, or when one of its cells is new,
# resized or moved.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected_before $name] || [dict get $connected_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# Touched nets lose their wires, so that the router's session routes them
# afresh and detailed routing follows their new guides.
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# ==========================================================================
# detailed routing
# ==========================================================================

# The router can stop with DRT-1231, a pin without an access point, on a
# net that the repairs did not touch (the scan enable net16208 at
# u_packetizer1/g_skid[12].entry[30] on the fifth pass). That net's wires
# are destroyed as well, and the routing runs again.
for {set round 1} {1} {incr round} {
    if {![catch {
        detailed_route \
            -output_drc      $build/reports/eco_drc.rpt \
            -droute_end_iter 64 \
            -verbose         1
    } error]} break
    set stuck {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $error] {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            lappend stuck $net
        }
    }
    if {![llength $stuck] || $round == 4} {
        error "eco: detailed routing stopped: $error"
    }
    foreach net $stuck {
        puts "eco: DRT-1231 on [$net getName], wires destroyed, routing again"
        odb::dbWire_destroy [$net getWire]
    }
}

write_db $build/eco.odb

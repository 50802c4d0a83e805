# ==========================================================================
# eco.tcl : Dongola-ROI repair on extracted wires, then routing again
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/eco_shift.odb

set block [ord::get_db_block]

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
# extracted parasitics
# ==========================================================================

# eco_extract.tcl extracts the routed wires in a session of its own. The
# nets that eco_clock.tcl changed keep those parasitics; a split's new net
# has none and is read with its pins' load alone.
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
partition_hold_uncertainty
source flow/dongola_roi/eco_margins.tcl
input_setup_margin
report_stage eco_before

# ==========================================================================
# the router's incremental session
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

# ==========================================================================
# repairs
# ==========================================================================

# Slew, capacitance and fanout, then setup without buffer removal.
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
report_stage eco_repaired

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

# A net is touched when eco_clock.tcl or eco_shift.tcl changed it, when its
# pins changed, or when one of its cells is new, resized or moved.
set touched [dict create]
foreach name [split [string trim [read_file $build/eco_shift_nets.txt]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of the clock and shift changes not found"
    }
    dict set touched $name $net
}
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

# Touched nets lose their wires, so that the router's session guides them
# afresh; the other nets keep the guides of the level's global routing.
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# The touched nets are checked on their global routes, and a net that
# misses its slew limit there gets a buffer beside its driver
# (flow/dongola_roi/eco_route_electrical.tcl).
source flow/dongola_roi/eco_route_electrical.tcl
route_electrical_repair $touched

# ==========================================================================
# detailed routing
# ==========================================================================

# Routed again only where the repairs touched it, the top stopped with
# DRT-1231 (a pin without an access point) on scan enable nets that no
# repair had touched, one pin a run, 20 minutes in (runs/top_eco.rst).
# Every signal net therefore loses its wires and is routed again on its
# guides, as the level's first detailed routing was, with pin access
# found afresh.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $rerouted nets to route again"

if {![info exists route_end_iter]} {
    set route_end_iter 64
}
detailed_route \
    -output_drc      $build/reports/eco_drc.rpt \
    -droute_end_iter $route_end_iter \
    -verbose         1

write_db $build/eco.odb

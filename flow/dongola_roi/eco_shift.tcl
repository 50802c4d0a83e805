# ==========================================================================
# eco_shift.tcl : Dongola-ROI shift-mode hold repair on the routed top
# ==========================================================================

# The ECO's repairs in eco.tcl read the functional constraints, in which the
# reset and the scan inputs have no minimum delay. The shift mode's hold and
# removal checks are repaired here, in a session of its own on the shift
# constraints, before those repairs: on the ninth pass the removal check of
# the core reset synchroniser from rst_n missed by 0.2 ps at FF in sign-off
# (runs/top_ninth_pass.rst).
set ::env(SDC) [regsub {_func\.sdc$} $::env(SDC) _shift.sdc]

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/eco_clock.odb
narrow_rule_widths
set block [ord::get_db_block]

# As in the tree's shift hold repair, the test mode stays free, so that
# every hop through an open clock gate is timed.
unset_case_analysis [get_ports test_mode]

# ==========================================================================
# placement and connections before the repair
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
# extracted parasitics and margins
# ==========================================================================

foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
partition_hold_uncertainty
input_hold_uncertainty

# The scan enable's own paths take their margin
# (flow/dongola_roi/eco_margins.tcl).
source flow/dongola_roi/eco_margins.tcl
scan_enable_hold_margin
report_stage eco_shift_before

# ==========================================================================
# repair in the router's incremental session
# ==========================================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
est::set_parasitics_src placement

repair_hold
report_stage eco_shift_repaired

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

# The touched nets lose their wires and get new guides; eco.tcl routes every
# net again.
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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_shift.rpt

# The clock session's changed nets and this session's go on to eco.tcl.
set names [split [string trim [read_file $build/eco_clock_nets.txt]] "\n"]
set channel [open $build/eco_shift_nets.txt w]
foreach name [lsort -unique [concat $names [dict keys $touched]]] {
    if {$name ne ""} {
        puts $channel $name
    }
}
close $channel
puts "eco: [dict size $touched] nets changed by the shift-mode hold repair"
write_db $build/eco_shift.odb

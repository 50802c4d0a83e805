# ==========================================================================
# eco.tcl : timing repair on the routed level, then routing again
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_stage $build/detail_route.odb 1

set block [ord::get_db_block]

# Repair reads the routed wires' extracted parasitics at each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
report_stage eco_before

# Each net's pins and each cell's place before the repair.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getOrigin]@[$inst getOrient]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_hold
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

detailed_route \
    -output_drc           $build/reports/eco_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

write_db $build/eco.odb

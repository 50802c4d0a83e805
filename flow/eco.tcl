# ==========================================================================
# eco.tcl : timing repair on the routed partition, then routing again
# ==========================================================================

# The partition's clock drivers were resized before, in sessions of their
# own (flow/roi_quarter/eco_extract.tcl, flow/roi_quarter/eco_clock.tcl).

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/eco_clock.odb

set block [ord::get_db_block]

# Repair reads the routed wires' extracted parasitics at each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
report_stage eco_before

# A level that meets timing and its electrical limits is left as it is.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical  [regexp -all {VIOLATED} $limits]
puts "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps, $electrical electrical misses"
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    write_db $build/eco.odb
    exit
}

# The router's own routes are not kept in the database, so they are made
# again; incremental routing then follows every repair.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental

repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Routing only the changed nets again left breaks in nets beside them, so
# every signal net is routed again on the new guides.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "eco: $destroyed nets to route again"

detailed_route \
    -output_drc      $build/reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

write_db $build/eco.odb

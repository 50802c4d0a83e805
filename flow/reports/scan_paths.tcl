# ==========================================================================
# scan_paths.tcl : scan paths of a tree database in one mode
# ==========================================================================

# Reads $BUILD/$STAGE.odb with the constraints of $SDC and propagated
# clocks, on placement estimates, and reports the paths that scan adds:
# lockup latches, clocks met along each chain, paths between clk and pclk,
# the scan inputs of the APB flops and the scan ports, at SS and FF.
source flow/platform.tcl
open_stage $build/$::env(STAGE).odb 1
set block [ord::get_db_block]

# ==========================================================================
# cells on the chains
# ==========================================================================

set latches [lmap inst [$block getInsts] {
    expr {[string match DLL* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
puts "lockup latches: [llength $latches] [lrange $latches 0 11]"

# ==========================================================================
# worst paths, setup at SS and hold at FF
# ==========================================================================

proc worst {title args} {
    puts "--- $title"
    report_checks {*}$args -format end -group_path_count 3 -endpoint_path_count 1
}

set apb_scan [get_pins -quiet {u_apb/*/SI}]
puts "scan inputs of the APB flops: [llength $apb_scan]"
foreach {corner kind} {slow max fast min} {
    puts "=== $kind at corner $corner"
    worst "all endpoints" -path_delay $kind -corner $corner
    worst "clk to pclk" -path_delay $kind -corner $corner -from [get_clocks clk] -to [get_clocks pclk]
    worst "pclk to clk" -path_delay $kind -corner $corner -from [get_clocks pclk] -to [get_clocks clk]
    if {[llength $apb_scan]} {
        worst "scan inputs of the APB flops" -path_delay $kind -corner $corner -to $apb_scan
    }
    worst "scan outputs" -path_delay $kind -corner $corner -to [get_ports scan_out*]
    worst "scan inputs" -path_delay $kind -corner $corner -from [get_ports scan_in*]
}

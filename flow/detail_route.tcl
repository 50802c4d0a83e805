# ==========================================================================
# detail_route.tcl : detailed routing on the global guides
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/global_route.odb

# A level may end the router's repair iterations early (route_end_iter).
if {![info exists route_end_iter]} {
    set route_end_iter 64
}
detailed_route \
    -output_drc           $build/reports/route_drc.rpt \
    -droute_end_iter      $route_end_iter \
    -verbose              1

write_db $build/detail_route.odb

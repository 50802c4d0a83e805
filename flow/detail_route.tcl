# ==========================================================================
# detail_route.tcl : detailed routing on the global guides
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/global_route.odb

detailed_route \
    -output_drc           $build/reports/route_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

write_db $build/detail_route.odb

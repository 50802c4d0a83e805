# ==========================================================================
# eco_clock.tcl : roi_quarter clock drivers resized on the routed
# partition, and their nets routed again, before the ECO's repairs
# ==========================================================================

# The top's clock session (flow/dongola_roi/eco_clock.tcl) changes the
# drivers of the list, legalizes them and guides the changed nets again.
# The partition's ECO (flow/eco.tcl) leaves a level that meets timing as
# it is, so the changed nets are routed here, incrementally; a trial on the
# routed partition of the release build routed them with 0 violations in
# 24 min with 4 threads (runs/top_eleventh_pass.rst, section 9).
set clock_round {detail_route eco_clock_sizes.txt eco_clock}
source flow/dongola_roi/eco_clock.tcl

if {[dict size $touched]} {
    detailed_route \
        -output_drc      $build/reports/eco_clock_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
    write_db $build/eco_clock.odb
}

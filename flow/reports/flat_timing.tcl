# ==========================================================================
# flat_timing.tcl : setup and hold across both levels, one corner
# ==========================================================================

set title "flat timing of $::env(TOP_DESIGN), mode $::env(MODE), corner $::env(CORNER), slack in ps against zero"
source [file join [file dirname [info script]] flat_design.tcl]

foreach {check side} {setup max hold min} {
    set worst [capture {report_worst_slack -$side -digits 1}]
    set total [capture {report_tns -$side -digits 1}]
    if {![regexp "worst slack $side (-?\[0-9.\]+)\n" $worst -> wns]
        || ![regexp "tns $side (-?\[0-9.\]+)\n" $total -> tns]} {
        error "$check slack could not be parsed: [string trim $worst], [string trim $total]"
    }
    set failing [sta::endpoint_violation_count $side]
    put_line [format "%-22s WNS %9.1f  TNS %11.1f  failing endpoints %6d  %s" \
        $check $wns $tns $failing [verdict [expr {$wns >= 0}]]]

    # worst endpoints of the check
    set ends [capture {
        report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    }]
    foreach line [lrange [regexp -all -inline -line {^\S.*\(VIOLATED\)$} $ends] 0 4] {
        put_line "  $line"
    }
}

finish_report "flat timing $::env(MODE) $corner"

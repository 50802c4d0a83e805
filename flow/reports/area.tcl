# ==========================================================================
# area.tcl : utilization, channels, hold buffers and SLVT share
# ==========================================================================

if {![file isfile $::env(DESIGN_DB)]} {
    error "input DESIGN_DB is missing: $::env(DESIGN_DB)"
}

set misses 0
set report_channel [open $::env(REPORT) w]

proc put_line {text} {
    global report_channel
    puts $text
    puts $report_channel $text
    flush $report_channel
}

proc verdict {pass} {
    global misses
    if {$pass} {
        return PASS
    }
    incr misses
    return FAIL
}

# Taps, fillers and decaps carry no logic and are left out of every sum.
proc is_physical {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc area {master dbu} {
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# ==========================================================================
# utilization
# ==========================================================================

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# The flow records the starting utilization, cells and macros over the
# core with the scan flops in, on the block when it swaps in scan flops.
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    error "$::env(DESIGN_DB) holds no starting utilization"
}

# Hold repair in OpenROAD names its buffers hold<number>, with the module
# path in front when the netlist keeps its hierarchy.
set macro_area   0.0
set cells        0
set cell_area    0.0
set holds        0
set hold_area    0.0
set hold_masters {}
set slvt         0
set slvt_area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [area $master $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[is_physical $master]} continue
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $size}]
        dict incr hold_masters [$master getName]
    }
    if {[regexp {_SL$} [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $size}]
    }
}
if {!$cells} {
    error "no standard cell in $::env(DESIGN_DB)"
}

put_line "area of [$block getName], $::env(DESIGN_DB)"
put_line [format "%-24s %8.1f x %.1f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
put_line [format "%-24s %8.1f %%  cells and macros over the core" "starting utilization" \
    [expr {100.0 * [$property getValue]}]]
put_line [format "%-24s %8.1f %%  cells and macros over the core" "final utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
put_line [format "%-24s %8.1f %%  cells over the core outside the macros" "final cell density" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# ==========================================================================
# channels
# ==========================================================================

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {low_a high_a low_b high_b} {
    return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

# Each macro faces the nearest macro to its east and to its north across a
# channel; a side that faces no macro faces the core edge.
set channels {}
set edges {}
foreach a $macros {
    lassign $a name x0 y0 x1 y1
    set east  {}
    set north {}
    set faced {west 0 east 0 south 0 north 0}
    foreach b $macros {
        lassign $b other u0 v0 u1 v1
        if {$other eq $name} continue
        set side_y [overlap $y0 $y1 $v0 $v1]
        set side_x [overlap $x0 $x1 $u0 $u1]
        if {$side_y > 0 && $u0 >= $x1} {
            dict set faced east 1
            if {$east eq "" || $u0 - $x1 < [lindex $east 0]} {
                set east [list [expr {$u0 - $x1}] $side_y $other]
            }
        }
        if {$side_y > 0 && $u1 <= $x0} {
            dict set faced west 1
        }
        if {$side_x > 0 && $v0 >= $y1} {
            dict set faced north 1
            if {$north eq "" || $v0 - $y1 < [lindex $north 0]} {
                set north [list [expr {$v0 - $y1}] $side_x $other]
            }
        }
        if {$side_x > 0 && $v1 <= $y0} {
            dict set faced south 1
        }
    }
    foreach facing [list $east $north] {
        if {$facing ne ""} {
            lassign $facing width span other
            lappend channels [list [expr {$width / double($dbu)}] [expr {$span / double($dbu)}] $name $other]
        }
    }
    set gaps [dict create \
        west  [expr {$x0 - [$core xMin]}] east  [expr {[$core xMax] - $x1}] \
        south [expr {$y0 - [$core yMin]}] north [expr {[$core yMax] - $y1}]]
    dict for {edge gap} $gaps {
        if {[dict get $faced $edge]} continue
        set width [expr {$gap / double($dbu)}]
        if {![dict exists $edges $edge] || $width < [lindex [dict get $edges $edge] 0]} {
            dict set edges $edge [list $width $name]
        }
    }
}

put_line "channels between macros, um"
put_line [format "  %8s %8s  %s" width span macros]
foreach channel [lsort -real -index 0 $channels] {
    lassign $channel width span name other
    put_line [format "  %8.2f %8.2f  %s | %s" $width $span $name $other]
}
put_line "narrowest channel from a macro to each core edge, um"
foreach edge {west east south north} {
    if {[dict exists $edges $edge]} {
        lassign [dict get $edges $edge] width name
        put_line [format "  %-6s %8.2f  %s" $edge $width $name]
    }
}

# ==========================================================================
# hold buffers and threshold flavours
# ==========================================================================

put_line [format "%-24s %8d cells, %.1f um2" "standard cells" $cells $cell_area]
set share [expr {100.0 * $hold_area / $cell_area}]
put_line [format "%-24s %8d cells, %.1f um2, %.2f %% of standard-cell area, limit under %s %%  %s" \
    "hold buffers" $holds $hold_area $share $::env(HOLD_LIMIT) [verdict [expr {$share < $::env(HOLD_LIMIT)}]]]
dict for {name count} $hold_masters {
    put_line [format "  %-22s %8d" $name $count]
}
set share [expr {100.0 * $slvt / $cells}]
put_line [format "%-24s %8d cells, %.2f %% of cells (%.2f %% of area), limit %s %%  %s" \
    "SLVT cells" $slvt $share [expr {100.0 * $slvt_area / $cell_area}] $::env(SLVT_LIMIT) \
    [verdict [expr {$share <= $::env(SLVT_LIMIT)}]]]

put_line "RESULT area [$block getName]: [expr {$misses ? "FAIL, $misses checks missed" : "PASS"}]"
close $report_channel
exit [expr {$misses ? 1 : 0}]

# ==========================================================================
# bumps.tcl : top-level bump array and its M9 source points
# ==========================================================================

# ACTION=write regenerates the sources file from the grid in the database.
# Either action then reads the file back and checks every point in it.
set action    [expr {[info exists ::env(ACTION)]   ? $::env(ACTION)   : "check"}]
set database  [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/dongola_roi/pdn.odb"}]
set sources   [expr {[info exists ::env(SOURCES)]  ? $::env(SOURCES)  : "signoff/dongola_roi.bumps.toml"}]
set faults    {}

if {$action ni {write check}} {
    error "ACTION must be write or check, not '$action'"
}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

read_db $database
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "expected 1000 database units per um, found [$block getDbUnitsPerMicron]"
}

# ==========================================================================
# M9 straps
# ==========================================================================

# Each strap is kept as {x_min y_min x_max y_max}, in database units.
foreach rail {VDD VSS} {
    set straps($rail)  {}
    set centres($rail) {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
                continue
            }
            if {[$shape getDX] >= [$shape getDY]} {
                error "$rail has an M9 shape that is not an upright strap at [microns [$shape xMin]] [microns [$shape yMin]]"
            }
            lappend straps($rail)  [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend centres($rail) [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    if {[llength $straps($rail)] < 2} {
        error "$rail has fewer than two M9 straps in $database"
    }
    set straps($rail)  [lsort -integer -index 0 $straps($rail)]
    set centres($rail) [lsort -integer -unique $centres($rail)]
    puts "$rail: [llength $straps($rail)] M9 straps"
}
set strap_pitch [expr {[lindex $centres(VDD) 1] - [lindex $centres(VDD) 0]}]

# ==========================================================================
# bump array
# ==========================================================================

# Rows 25 um apart alternate between VSS and VDD, with bumps 50 um apart in
# a row and each row staggered by 25 um against its neighbours. Each rail is
# thus a square array of 50 um pitch, and every bump's nearest neighbours,
# 35.4 um away on the diagonals, belong to the other rail. Counted from 0,
# site (column, row) holds a bump when column + row is odd, VDD in even
# columns and VSS in odd ones. Names letter the rows from A in the south
# and number the columns from 1 in the west, so VDD is in rows B, D and so
# on, and in odd-numbered columns.
set rail_pitch  50000
set pad_size    16000
set site_pitch  [expr {$rail_pitch / 2}]
set pad_radius  [expr {$pad_size / 2}]

# The array is centred on the die, with room for the shift below.
set die        [$block getDieArea]
set die_width  [$die dx]
set die_height [$die dy]
set columns    [expr {($die_width - $pad_size - $strap_pitch) / $site_pitch + 1}]
set rows       [expr {($die_height - $pad_size) / $site_pitch + 1}]
set centre_x   [expr {[$die xMin] + ($die_width - ($columns - 1) * $site_pitch) / 2}]
set first_y    [expr {[$die yMin] + ($die_height - ($rows - 1) * $site_pitch) / 2}]

proc bump_sites {first_x} {
    global columns rows site_pitch first_y
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {($column + $row) % 2 == 0} {
                continue
            }
            set rail [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
            set name [format %c%d [expr {65 + $row}] [expr {$column + 1}]]
            lappend sites [list $name $rail [expr {$first_x + $column * $site_pitch}] [expr {$first_y + $row * $site_pitch}]]
        }
    }
    return $sites
}

# Distance from a bump to the second nearest strap centre of its rail.
proc second_strap {rail x} {
    global centres
    set index     [lsearch -sorted -integer -bisect $centres($rail) $x]
    set distances {}
    foreach neighbour [lrange $centres($rail) [expr {max($index - 1, 0)}] [expr {$index + 2}]] {
        lappend distances [expr {abs($neighbour - $x)}]
    }
    return [lindex [lsort -integer $distances] 1]
}

# The array is moved east or west by less than half a strap pitch, so that
# every pad covers two straps of its own rail as nearly centred as both
# rails allow. Of equal shifts the smallest is kept.
set best_shift 0
set best_worst ""
for {set step 0} {$step <= $strap_pitch / 2} {incr step 10} {
    foreach shift [lsort -unique [list $step [expr {-$step}]]] {
        set worst 0
        foreach site [bump_sites [expr {$centre_x + $shift}]] {
            lassign $site name rail x y
            set worst [expr {max($worst, [second_strap $rail $x])}]
        }
        if {$best_worst eq "" || $worst < $best_worst} {
            set best_worst $worst
            set best_shift $shift
        }
    }
}
set first_x [expr {$centre_x + $best_shift}]
set bumps   [bump_sites $first_x]

puts "bump array: $columns columns x $rows rows, first site at ([microns $first_x], [microns $first_y]) um, shifted [microns $best_shift] um"
puts "farthest second strap of a rail from its bump centre: [microns $best_worst] um"
foreach site $bumps {
    lassign $site name rail x y
    if {$x - $pad_radius < [$die xMin] || $x + $pad_radius > [$die xMax] || $y - $pad_radius < [$die yMin] || $y + $pad_radius > [$die yMax]} {
        error "pad $name overhangs the die"
    }
}

# ==========================================================================
# source points
# ==========================================================================

# Points lie on each strap's centre line, 2 um apart and within 8 um of the
# bump's centre, so they are under a round, octagonal or square pad of 16 um.
# Sign-off feeds a square of the strap's width at each point, so this step
# covers most of the strap under the pad.
set point_step 2000

if {$action eq "write"} {
    set out [open $sources w]
    puts $out "# =========================================================================="
    puts $out "# [file tail $sources] : bump feed of the top, generated"
    puts $out "# =========================================================================="
    puts $out ""
    puts $out "# Generated by flow/bumps.tcl from the M9 straps in $database."
    puts $out "# Do not edit it by hand. Remake it from the project's root with"
    puts $out "#     ACTION=write DATABASE=$database SOURCES=$sources \\"
    puts $out "#         openroad -exit -no_init -no_splash flow/bumps.tcl"
    puts $out "# and check it against a database with"
    puts $out "#     DATABASE=$database SOURCES=$sources \\"
    puts $out "#         openroad -exit -no_init -no_splash flow/bumps.tcl"
    puts $out "# Each rail's bumps are 50 um apart, staggered by 25 um against the other"
    puts $out "# rail's. Each bump is listed by its site (row from A in the south, column"
    puts $out "# from 1 in the west) and centre, then its points on the rail's M9 straps."
    puts $out ""
    puts $out "\[power\]"
    foreach rail {VDD VSS} {
        puts $out ""
        puts $out "sources.$rail = \["
        foreach site $bumps {
            lassign $site name bump_rail x y
            if {$bump_rail ne $rail} {
                continue
            }
            puts $out "    # $name, centre ([microns $x], [microns $y])"
            foreach strap $straps($rail) {
                lassign $strap x_min y_min x_max y_max
                set centre [expr {($x_min + $x_max) / 2}]
                set offset [expr {abs($centre - $x)}]
                if {$offset >= $pad_radius} {
                    continue
                }
                set reach [expr {int(sqrt(double($pad_radius) ** 2 - double($offset) ** 2))}]
                for {set along [expr {-($reach / $point_step) * $point_step}]} {$along <= $reach} {incr along $point_step} {
                    set point_y [expr {$y + $along}]
                    if {$point_y >= $y_min && $point_y <= $y_max} {
                        puts $out [format "    \[\"M9\", %7s, %7s\]," [microns $centre] [microns $point_y]]
                    }
                }
            }
        }
        puts $out "\]"
    }
    close $out
    puts "wrote $sources"
}

# ==========================================================================
# check of the sources file
# ==========================================================================

# The file is read line by line, in the form that this script writes, and
# any other line is a fault, so that no point can slip past unread.
set in     [open $sources r]
set number 0
set rail   ""
set points {}
set fed    {}
while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "\[power\]"} {
        continue
    }
    if {[regexp {^sources\.(\w+) = \[$} $line -> rail]} {
        continue
    }
    if {$line eq "\]"} {
        set rail ""
        continue
    }
    if {$rail ne "" && [regexp {^\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?$} $line -> layer x y]} {
        lappend points [list $number $rail $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
        continue
    }
    fault "$sources:$number: unreadable line '$line'"
}
close $in

foreach point $points {
    lassign $point number rail layer x y
    set where "$sources:$number: $rail point ([microns $x], [microns $y])"
    if {$rail ni {VDD VSS}} {
        fault "$where is on no supply rail"
        continue
    }
    if {$layer ne "M9"} {
        fault "$where is on $layer, not M9"
        continue
    }

    # on a strap of its own rail
    set on_strap 0
    foreach strap $straps($rail) {
        lassign $strap x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            set on_strap 1
            break
        }
    }
    if {!$on_strap} {
        fault "$where lies on no M9 strap of $rail"
    }

    # under a pad of its own rail
    set under ""
    foreach site $bumps {
        lassign $site name bump_rail bump_x bump_y
        if {$bump_rail eq $rail && hypot($x - $bump_x, $y - $bump_y) <= $pad_radius} {
            set under $name
            break
        }
    }
    if {$under eq ""} {
        fault "$where lies under no $rail pad"
    } else {
        dict incr fed $under
    }
}

# every bump fed, and the count of each rail
foreach rail {VDD VSS} {
    set count      0
    set least      ""
    set most       0
    set rail_bumps 0
    foreach site $bumps {
        lassign $site name bump_rail
        if {$bump_rail ne $rail} {
            continue
        }
        incr rail_bumps
        set feeds [expr {[dict exists $fed $name] ? [dict get $fed $name] : 0}]
        if {$feeds == 0} {
            fault "bump $name ($rail) has no source point in $sources"
        }
        incr count $feeds
        set least [expr {$least eq "" ? $feeds : min($least, $feeds)}]
        set most  [expr {max($most, $feeds)}]
    }
    puts "$rail: $rail_bumps bumps, $count points under its pads, $least to $most a bump"
}

if {[llength $points] == 0} {
    fault "$sources holds no source point"
}
if {[llength $faults] > 0} {
    puts "bumps: FAIL, [llength $faults] faults"
    exit 1
}
puts "bumps: PASS, [llength $points] points checked against $database"

# ==========================================================================
# trunk_guides.tcl : the trunk's legs guided along their row
# ==========================================================================

# Global routing negotiates the trunk's nets with every other net. Their
# row of routing tiles on M6 also carries the band's long horizontal signal
# nets (3,345 um of M6 guides in the row of the fifteenth pass's trial
# routing, 444 um of them the trunk's), and the router sent the trunk's
# legs round the crowded tiles over M5, up to 14 um off the row, so that
# the partitions' clock pins came 10.8 ps apart after the repairs
# (fourteenth pass: 24.6 ps on the routed top, runs/top_fourteenth_pass.rst).
# The block specification lays the legs out straight (section 13.1). This
# session runs after the level's global routing and gives each trunk net
# whose pins all lie within a few rows of its driver's row of tiles the
# guides of that layout: a via stack in each pin's tile, M5 from there to
# the row, and one M6 guide along the row. The detailed router and the ECO's incremental sessions
# follow those guides; the other signal nets keep theirs and give way in
# detailed routing. The port buffer's rising leg and the legs into the
# partitions' pins run upright and keep the global router's guides.

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/global_route.odb

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "trunk_guides: the database holds no routing tile grid"
}
set row_layer [$tech findLayer $trunk_row_layer]
if {$row_layer eq "NULL" || [$row_layer getDirection] ne "HORIZONTAL"} {
    error "trunk_guides: $trunk_row_layer is not a horizontal routing layer"
}
set row_level [$row_layer getRoutingLevel]
set layers {}
for {set level 1} {$level <= $row_level} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

# The tile that holds a point: its column and row.
proc tile_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    if {$value < [lindex $lines 0]} {
        return 0
    }
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

proc tile_low {lines index} {
    return [lindex $lines $index]
}

proc tile_high {lines index} {
    global block
    if {$index + 1 < [llength $lines]} {
        return [lindex $lines [expr {$index + 1}]]
    }
    set die [$block getDieArea]
    return [expr {$lines eq $::grid_x ? [$die xMax] : [$die yMax]}]
}

proc add_guide {net layer via column_low row_low column_high row_high {term 0}} {
    global grid_x grid_y
    set box [odb::Rect]
    $box init [tile_low $grid_x $column_low] [tile_low $grid_y $row_low] \
        [tile_high $grid_x $column_high] [tile_high $grid_y $row_high]
    set guide [odb::dbGuide_create $net $layer $via $box 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
    }
}

# Each pin keeps the tile that the router gave it: the tile of its guide
# marked as joined to a terminal, from the pin's layer up. Nets with a pin
# more than trunk_guide_rows tiles off the driver's row are the upright
# legs.
set trunk_guide_rows 3
set guided  0
set skipped {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "trunk_guides: trunk net [$net getName] has no driver"
    }
    set pins {}
    foreach guide [$net getGuides] {
        if {![$guide isConnectedToTerm]} continue
        set box [$guide getBox]
        lappend pins [list [tile_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [tile_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]] [[$guide getLayer] getRoutingLevel]]
    }
    set pins [lsort -unique $pins]
    lassign [iterm_centre $driver] x y
    set spine [tile_index $grid_y $y]
    set far   0
    foreach pin $pins {
        if {abs([lindex $pin 1] - $spine) > $trunk_guide_rows} {
            set far 1
        }
    }
    if {$far || [llength $pins] < 2} {
        lappend skipped [$net getName]
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set columns {}
    foreach pin $pins {
        lassign $pin column row level
        lappend columns $column
        for {set i [expr {$level - 1}]} {$i < [llength $layers] - 1} {incr i} {
            set layer [lindex $layers $i]
            set via   [lindex $layers [expr {$i + 1}]]
            if {$i == [llength $layers] - 2} {
                # the layer below the row's, upright from the pin to the row
                add_guide $net $layer $via $column [expr {min($row, $spine)}] $column [expr {max($row, $spine)}] \
                    [expr {$i == $level - 1}]
            } else {
                add_guide $net $layer $via $column $row $column $row [expr {$i == $level - 1}]
            }
        }
    }
    add_guide $net $row_layer $row_layer [tcl::mathfunc::min {*}$columns] $spine [tcl::mathfunc::max {*}$columns] $spine
    incr guided
}
puts "trunk_guides: $guided trunk nets guided along their row, [llength $skipped] left to the global router: $skipped"
if {$guided == 0} {
    error "trunk_guides: no trunk net lies along a row"
}

# The routes that the router restores from these guides in a new session
# left some of the guided nets without wire in the placement-free estimate
# (zero delay on five of them in a trial), so this session reports the
# guides alone; the partitions' clock pins are read on the extracted wires
# after detailed routing.
set lengths {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / [$block getDbUnitsPerMicron]}]
    }
}
puts "trunk_guides: trunk guides by layer, um: $lengths"

write_db $build/global_route.odb

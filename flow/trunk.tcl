# ==========================================================================
# trunk.tcl : balanced clock trunk to the partitions and leaf taps
# ==========================================================================

set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc micron {value} {
    return [expr {$value / double($::units)}]
}

# The point at a given distance along a path of horizontal and vertical
# legs, each {x1 y1 x2 y2}.
proc along {legs distance} {
    foreach leg $legs {
        lassign $leg x1 y1 x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length || $leg eq [lindex $legs end]} {
            set part [expr {$length > 0 ? min(1.0, $distance / double($length)) : 0.0}]
            return [list [expr {round($x1 + ($x2 - $x1) * $part)}] [expr {round($y1 + ($y2 - $y1) * $part)}]]
        }
        set distance [expr {$distance - $length}]
    }
}

# Buffer places on a path, one at its start and then at equal steps of at
# most trunk_spacing, the last step ending at the path's end; or, from the
# end, one at each step's end.
proc stops {legs {from_end 0}} {
    set length 0
    foreach leg $legs {
        lassign $leg x1 y1 x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set count [expr {max(1, int(ceil($length / ($::trunk_spacing * double($::units)) - 1e-6)))}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [along $legs [expr {$length * ($i + $from_end) / double($count)}]]
    }
    return $points
}

# A chain of buffers at the given points, driven by a net. Gives the last
# buffer's output net. Trunk nets take the trunk's routing rule.
proc chain {net points master name {rule ""}} {
    global db block
    foreach point $points {
        set number [incr ::trunk_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_$number"]
        set output [odb::dbNet_create $block "${name}_${number}_clock"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set master_box [$buffer getBBox]
        lassign $point x y
        $buffer setLocation [expr {$x - [$master_box getDX] / 2}] [expr {$y - [$master_box getDY] / 2}]
        $buffer setPlacementStatus PLACED
        if {$rule ne ""} {
            $output setNonDefaultRule $rule
        }
        set net $output
    }
    return $net
}

# ==========================================================================
# trunk
# ==========================================================================

# The trunk's sinks leave its port's net for the taps.
set port     [$block findBTerm $clock_trunk]
set port_net [$port getNet]
set sinks    {}
foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}

create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_width_spacing
set rule [$block findNonDefaultRule $trunk_rule]

# port buffer
set port_box [$port getBBox]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [chain $port_net [list [list $root_x [expr {[$core yMin] + 1000}]]] \
    $clock_root_buffer "${clock_trunk}_port_clock_buffer" $rule]

# The partitions' clock pins, found by query, west and east of the port.
set west {}
set east {}
foreach item $blocks {
    lassign $item inst
    lassign [pin_centre [$inst findITerm clk]] x y
    if {$x < $root_x} {
        lappend west [list $inst $x $y]
    } else {
        lappend east [list $inst $x $y]
    }
}
if {[llength $west] != 2 || [llength $east] != 2} {
    error "trunk: [llength $west] partitions west and [llength $east] east of the $clock_trunk port, not two and two"
}
set trunk_y [lindex $west 0 2]
foreach item [concat $west $east] {
    set trunk_y [expr {min($trunk_y, [lindex $item 2])}]
}
set trunk_y [expr {$trunk_y - round($trunk_clearance * $units)}]

# The trunk's legs run along one row of global routing tiles on
# trunk_row_layer, the only horizontal layer of the clock nets' range. A
# power strap on that layer in the row takes most of its tracks: 3 um below
# the pins, the fourteenth pass's trunk shared its row with the VDD strap at
# y = 61.5 to 61.8 um, and global routing sent its east leg round the row's
# crowded tiles over M5 (182 um of M5 guides against 112 um straight), with
# the east partitions' clock pins 17 to 25 ps late
# (runs/top_fourteenth_pass.rst). The row moves down
# until it lies trunk_row_clearance um clear of every special wire on that
# layer across the trunk's span, so that whichever tile holds it has all
# its tracks.
set span_low  [tcl::mathfunc::min {*}[lmap item [concat $west $east] {lindex $item 1}] [$port_box xMin]]
set span_high [tcl::mathfunc::max {*}[lmap item [concat $west $east] {lindex $item 1}] [$port_box xMax]]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $trunk_row_layer} continue
            if {[$wire xMax] < $span_low || [$wire xMin] > $span_high} continue
            lappend straps [list [$wire yMin] [$wire yMax]]
        }
    }
}
set clearance [expr {round($trunk_row_clearance * $units)}]
set first_y   $trunk_y
set moved     1
while {$moved} {
    set moved 0
    foreach strap $straps {
        lassign $strap low high
        if {$trunk_y + $clearance > $low && $trunk_y - $clearance < $high} {
            set trunk_y [expr {$low - $clearance}]
            set moved 1
        }
    }
}
if {$trunk_y < [$core yMin] + 1000} {
    error "trunk: no row clear of the $trunk_row_layer straps below the partitions' clock pins"
}
puts [format "trunk: row at y = %.3f um, %.3f um below the first choice, %.2f um clear of %d %s strap pieces" \
    [micron $trunk_y] [micron [expr {$first_y - $trunk_y}]] $trunk_row_clearance [llength $straps] $trunk_row_layer]

# Root leg up from the port buffer, then a side leg to each pair's midpoint
# and a leg from there to a buffer below each pin. With equal legs on both
# sides, every pin sees the same stages and wire, and the inner partitions
# take the length of their wire back from the midpoint. The last buffer
# stands below the pin: at the midpoint, it drove the 95 um leg into the
# pin's 9.6 fF, which global routing put on M4 with up to 196 ps of slew.
set common    {}
set ends      {}
set stages    {}
foreach side {west east} {
    set pair  [set $side]
    set mid_x [expr {round(([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0)}]
    set leg   [list [list $root_x $trunk_y $mid_x $trunk_y]]
    set net    $root_net
    set points [stops $leg]
    for {set i 0} {$i < [llength $points]} {incr i} {
        set net  [chain $net [list [lindex $points $i]] $trunk_buffer "${clock_trunk}_trunk_${side}" $rule]
        set from [lindex $points $i 0]
        set to   [expr {$i + 1 < [llength $points] ? [lindex $points [expr {$i + 1}] 0] : $mid_x}]
        lappend common [list $net $from $trunk_y $to $trunk_y]
    }
    set branch [chain $net [list [list $mid_x $trunk_y]] $trunk_buffer "${clock_trunk}_trunk_${side}" $rule]
    set index  [expr {[llength $points] + 1}]
    foreach item $pair {
        lassign $item inst x y
        set points [stops [list [list $mid_x $trunk_y $x $trunk_y]] 1]
        set end [chain $branch $points $trunk_buffer "${clock_trunk}_trunk_[$inst getName]" $rule]
        [$inst findITerm clk] connect $end
        lappend ends $inst
        lappend stages [expr {$index + [llength $points]}]
        puts [format "trunk: %s clock pin at (%.1f, %.1f) um, %d trunk buffers" \
            [$inst getName] [micron $x] [micron $y] [lindex $stages end]]
    }
}
lappend common [list $root_net $root_x [expr {[$core yMin] + 1000}] $root_x $trunk_y]
if {[llength [lsort -unique $stages]] != 1} {
    error "trunk: the partitions' clock pins see $stages buffer stages"
}

# ==========================================================================
# taps
# ==========================================================================

# The sinks are grouped by tap area, registers and clock gates apart. Each
# group's tap joins the common trunk nearest its centre: delay buffers
# there, then trunk buffers to the group's centre, where the tap net starts.
set area_columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($tap_width * double($units))))}]
set area_rows    [expr {max(1, round(([$core yMax] - [$core yMin]) / ($tap_height * double($units))))}]
set area_dx      [expr {([$core xMax] - [$core xMin]) / double($area_columns)}]
set area_dy      [expr {([$core yMax] - [$core yMin]) / double($area_rows)}]
set groups {}
foreach iterm $sinks {
    set master [[[$iterm getInst] getMaster] getName]
    lassign [pin_centre $iterm] x y
    set column [expr {min($area_columns - 1, int(($x - [$core xMin]) / $area_dx))}]
    set row    [expr {min($area_rows - 1, int(($y - [$core yMin]) / $area_dy))}]
    set kind   [expr {[string match ICG* $master] ? "gates" : "registers"}]
    dict lappend groups "${kind}_${column}_${row}" $iterm
}

set taps {}
dict for {name members} $groups {
    set xs 0
    set ys 0
    foreach iterm $members {
        lassign [pin_centre $iterm] x y
        incr xs $x
        incr ys $y
    }
    set centre_x [expr {$xs / [llength $members]}]
    set centre_y [expr {$ys / [llength $members]}]
    set best ""
    foreach item $common {
        lassign $item net x1 y1 x2 y2
        set x [expr {min(max($centre_x, min($x1, $x2)), max($x1, $x2))}]
        set y [expr {min(max($centre_y, min($y1, $y2)), max($y1, $y2))}]
        set span [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $net $x $y]
        }
    }
    lassign $best span net x y
    set delay_net [chain $net [list [list $x $y]] $tap_delay_buffer "${clock_trunk}_tap_${name}_delay"]
    set legs [list [list $x $y $centre_x $y] [list $centre_x $y $centre_x $centre_y]]
    set tap_net [chain $delay_net [concat [stops $legs] [list [list $centre_x $centre_y]]] \
        $trunk_buffer "${clock_trunk}_tap_${name}"]
    foreach iterm $members {
        $iterm connect $tap_net
    }
    lappend taps [list $name [$tap_net getName]]
    puts [format "tap %s: %d sinks at (%.1f, %.1f) um from %s" $name [llength $members] \
        [micron $centre_x] [micron $centre_y] [$net getName]]
}

# Each tap's first delay buffer on a side's trunk net has a delay buffer
# that drives nothing at the mirrored place on the other side, so that both
# sides carry the same loads: with the taps alone, the west side's nets
# took more M5 and its partition pins arrived up to 12.7 ps after the east
# ones at global routing (runs/top_clock_trunk.rst).
set mirrors 0
foreach item $common {
    lassign $item net
    if {$net eq $root_net} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {![regexp "^${clock_trunk}_tap_(.*)_delay_\\d+\$" $name -> tap]} continue
        lassign [centre [$iterm getInst]] x y
        set mirror_x [expr {2 * $root_x - $x}]
        set other ""
        foreach line $common {
            lassign $line candidate x1 y1 x2 y2
            if {$candidate eq $root_net || $y1 != $y2 || ($x1 + $x2 - 2 * $root_x) * ($x - $root_x) > 0} continue
            set off [expr {max(0, min($x1, $x2) - $mirror_x, $mirror_x - max($x1, $x2))}]
            if {$other eq "" || $off < [lindex $other 1]} {
                set other [list $candidate $off]
            }
        }
        if {$other eq ""} {
            error "trunk: no trunk net at the mirror of tap $tap"
        }
        set other [lindex $other 0]
        set dummy [odb::dbInst_create $block [$db findMaster $tap_delay_buffer] "${clock_trunk}_tap_${tap}_mirror"]
        [$dummy findITerm A] connect $other
        set master_box [$dummy getBBox]
        $dummy setLocation [expr {$mirror_x - [$master_box getDX] / 2}] [expr {$y - [$master_box getDY] / 2}]
        $dummy setPlacementStatus PLACED
        incr mirrors
    }
}
puts "trunk: $mirrors mirrored tap loads"

# A trunk net with more than tap_feed_loads taps' first delay buffers and
# mirrors hands them to a feed buffer at their centre on the trunk's line,
# so that the net carries the next trunk buffer and the feed. On the
# eighth pass the two trunk nets at the centre column, with ten such loads
# each, read 78.5 and 76.5 ps at SS at the next trunk buffer on the
# extracted wires, against 42 to 53 ps on trunk nets of the same length
# with four (runs/top_eighth_pass.rst). Both sides carry the same loads,
# so both get a feed.
set feeds      0
set feed_sides [dict create west 0 east 0]
foreach item $common {
    lassign $item net
    if {$net eq $root_net} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp "^${clock_trunk}_tap_.*_(delay_\\d+|mirror)\$" [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $tap_feed_loads} continue
    set xs 0
    set ys 0
    foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        incr xs $x
        incr ys $y
    }
    set feed_net [chain $net [list [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]] \
        $tap_feed_buffer "${clock_trunk}_tap_feed"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed_net
    }
    dict incr feed_sides [expr {[lindex $item 1] < $root_x || [lindex $item 3] < $root_x ? "west" : "east"}]
    incr feeds
    puts "trunk: [llength $loads] tap loads of [$net getName] moved to [$feed_net getName]"
}
puts "trunk: $feeds tap feeds"
if {[dict get $feed_sides west] != [dict get $feed_sides east]} {
    error "trunk: tap feeds west and east differ: $feed_sides"
}

# ==========================================================================
# leaf trees
# ==========================================================================

# One run of the tree builder grows the leaf trees and the other clocks'
# trees: a second run in the same session stopped with CTS-0065. Every
# gate's net and every other clock's port net is listed, since a net
# behind a gate gets a tree only when listed.
set leaf_nets [lmap tap $taps {lindex $tap 1}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
        lappend leaf_nets [$output getName]
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getName] eq $clock_trunk || [$bterm getNet] eq "NULL"} continue
        lappend leaf_nets [[$bterm getNet] getName]
    }
}
puts "trunk: [llength $taps] taps, [llength $leaf_nets] nets for the tree builder"
clock_tree_synthesis \
    -clk_nets             [join $leaf_nets] \
    -root_buf             $clock_root_buffer \
    -buf_list             $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$clock_tree_options
repair_long_clock_wires "after the tree builder"

# The tree builder sizes its buffers on its own characterization, which
# left 944 clock pins over the 70 ps clock-path limit at SS, up to 106 ps
# at gate pins. A clock driver whose loads see more than the limit less
# clock_slew_margin gets the next larger size, a buffer from clock_sizes
# and a clock gate from gate_sizes, in rounds. A buffer of the largest size
# gives the half of its loads away from it, along the net's longer side, to
# a copy of itself halfway between it and those loads' centre, so that the
# copy's input wire and its output wires each take about half of the
# distance: at global routing a 98 um leaf of eight lockup latches read
# 138 ps behind a BUFx16f, and a copy placed at its loads' centre put its
# own input 168 um from the net's driver, 112.9 ps at SS at global routing
# and 107.5 ps on the routed wires of the thirteenth pass
# (runs/top_thirteenth_pass.rst). The trunk's buffers and the taps' feeds
# keep their size, so that both sides stay alike.
if {![regexp -line {^set_max_transition\s+(\S+)\s+-clock_path} [read_file $::env(SDC)] -> slew_limit]} {
    error "no clock-path transition limit in $::env(SDC)"
}
set slew_target [expr {$slew_limit - $clock_slew_margin}]

proc split_clock_net {inst} {
    global db block
    set net   [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [pin_centre $iterm] [list $iterm]]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half  [expr {[llength $loads] / 2}]
    lassign [pin_centre [$inst findITerm Y]] driver_x driver_y
    set driver [lindex [list $driver_x $driver_y] $axis]
    set middle [lindex $loads $half $axis]
    set moved  [expr {$driver < $middle ? [lrange $loads $half end] : [lrange $loads 0 [expr {$half - 1}]]}]
    set number [incr ::clock_splits]
    set copy   [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$number"]
    set output [odb::dbNet_create $block "[$inst getName]_split_${number}_clock"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $moved]}]
    set centre_y [expr {$sum_y / [llength $moved]}]
    $copy setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
    $copy setPlacementStatus PLACED
    return 1
}

proc size_clock_drivers {pass} {
    global block db clock_trunk gate_sizes clock_sizes slew_target clock_size_rounds
    for {set round 0} {$round < $clock_size_rounds} {incr round} {
        estimate_placement
        set resized 0
        set split   0
        foreach inst [$block getInsts] {
            set name   [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match "${clock_trunk}_trunk_*" $name] || [string match "${clock_trunk}_port_clock_buffer_*" $name]
                || [string match "${clock_trunk}_tap_feed_*" $name]} continue
            if {[regexp {^(ICG[^_]+)_(.*)$} $master -> kind suffix]} {
                set output GCLK
                set sizes  [lmap size $gate_sizes {string cat $size _ $suffix}]
            } else {
                set output Y
                set sizes  $clock_sizes
            }
            set size [lsearch -exact $sizes $master]
            if {$size < 0} continue
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || ![sta::is_clock [get_pins [timing_pin_name $inst $output]]]} continue
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set slew [get_property [get_pins [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            if {$worst <= $slew_target} continue
            if {$size < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
                incr resized
            } elseif {$output eq "Y"} {
                incr split [split_clock_net $inst]
            }
        }
        puts "clock drivers over $slew_target ps, pass $pass, round $round: $resized sized up, $split split"
        if {!$resized && !$split} break
    }
}

# A clock load farther than clock_load_reach um from its net's driver
# (along x and y, which routing can only lengthen) and over
# clock_load_slew at SS on the estimates takes a chain of
# clock_repeat_buffer cells, evenly spaced on the line from the driver to
# it, the last beside it, so that no wire of the chain is longer than the
# reach; loads within half the reach of the farthest share its chain. The
# nets of the trunk, its taps and its port buffer, placed by design, are
# left out. The chains come after the sizing, whose splits move copies,
# and the sizing runs again on them.
proc repeat_far_clock_loads {pass} {
    global block db clock_trunk trunk_rule clock_load_reach clock_load_slew clock_repeat_buffer units
    estimate_placement
    set reach [expr {$clock_load_reach * $units}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match "${clock_trunk}_trunk_*" [$inst getName]] || [string match "${clock_trunk}_tap_*" [$inst getName]]
            || [string match "${clock_trunk}_port_clock_buffer_*" [$inst getName]]} continue
        if {![sta::is_clock [get_pins [timing_pin_name $inst [[$driver getMTerm] getName]]]]} continue
        lappend nets $net
    }
    set chains  0
    set buffers 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        lassign [pin_centre $driver] x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_centre $iterm] x y
            set length [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$length <= $reach} continue
            set slew [get_property [get_pins [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]] slew_max]
            if {$slew <= $clock_load_slew} continue
            lappend far [list $x $y $length $slew $iterm]
        }
        set far [lsort -real -decreasing -index 2 $far]
        while {[llength $far]} {
            lassign [lindex $far 0] seed_x seed_y length slew
            set group {}
            set rest  {}
            foreach load $far {
                lassign $load x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 0]
                incr sum_y [lindex $load 1]
            }
            set x1 [expr {$sum_x / [llength $group]}]
            set y1 [expr {$sum_y / [llength $group]}]
            set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($reach))))}]
            set feed  $net
            for {set step 1} {$step <= $count} {incr step} {
                set number [incr ::clock_repeats]
                set name   "[[$driver getInst] getName]_reach_$number"
                set buffer [odb::dbInst_create $block [$db findMaster $clock_repeat_buffer] $name]
                set output [odb::dbNet_create $block "${name}_clock"]
                $output setSigType CLOCK
                [$buffer findITerm A] connect $feed
                [$buffer findITerm Y] connect $output
                $buffer setLocation [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]
                $buffer setPlacementStatus PLACED
                set feed $output
            }
            foreach load $group {
                set iterm [lindex $load 4]
                $iterm disconnect
                $iterm connect $feed
            }
            incr chains
            incr buffers $count
            puts [format "clock reach, pass %d: %d loads of %s up to %.1f um away, %.1f ps at SS, on a chain of %d" \
                $pass [llength $group] [$net getName] [micron $length] $slew $count]
        }
    }
    puts "clock loads over $clock_load_reach um and $clock_load_slew ps, pass $pass: $chains chains, $buffers buffers"
    return $chains
}

size_clock_drivers 0
for {set pass 1} {$pass <= 3} {incr pass} {
    if {![repeat_far_clock_loads $pass]} break
    size_clock_drivers $pass
}

# ==========================================================================
# tap delays
# ==========================================================================

# The clock pins of the registers below a net, through buffers and gates.
proc tap_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match {*DF*} $master]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        } else {
            continue
        }
        if {$output ne "NULL"} {
            lappend pins {*}[tap_registers $output]
        }
    }
    return $pins
}

# Each tap's registers are matched to the partitions' registers, whose
# arrival is their clock pin's plus the partition's own insertion at SS.
# The partition's sinks, banks ahead, lie between the shortest and the
# longest clock-tree path of its slow view (173.8 and 240.8 ps in the
# first pass), and the taps take the middle, so that the flat skew holds
# both spreads.
# An early tap gets delay buffers in front of its trunk buffers, a late one
# loses some; the last round only measures.
for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_placement
    sta::worst_slack_cmd max
    set arrivals {}
    set target 0.0
    foreach inst $ends {
        set arrival [pin_arrival [$inst getName]/clk]
        lappend arrivals $arrival
        set master [[$inst getMaster] getName]
        set target [expr {$target + $arrival + ([block_insertion $master min] + [block_insertion $master max]) / 2.0}]
    }
    set target [expr {$target / [llength $ends]}]
    puts [format "round %d: partition clock pins at %s ps (spread %.1f ps), their registers at %.1f ps" \
        $round [join [lmap arrival $arrivals {format %.1f $arrival}] " "] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $target]
    set changed 0
    set worst   0.0
    foreach tap $taps {
        lassign $tap name tap_net
        set pins [tap_registers [$block findNet $tap_net]]
        if {![llength $pins]} continue
        set off   [expr {[mean_arrival $pins] - $target}]
        set worst [expr {max($worst, abs($off))}]
        if {abs($off) < $tap_tolerance || $round == $tap_rounds - 1} continue
        set first [[[$block findNet $tap_net] getFirstOutput] getInst]
        while {![string match *_delay_* [[[[[$first findITerm A] getNet] getFirstOutput] getInst] getName]]} {
            set first [[[[$first findITerm A] getNet] getFirstOutput] getInst]
        }
        set input [$first findITerm A]
        set count [expr {round(abs($off) / $tap_delay_step)}]
        if {!$count} continue
        if {$off < 0} {
            lassign [pin_centre $input] x y
            set net [chain [$input getNet] [lrepeat $count [list $x $y]] $tap_delay_buffer "${clock_trunk}_tap_${name}_delay"]
            $input disconnect
            $input connect $net
            set action "$count delay buffers"
        } else {
            for {set i 0} {$i < $count} {incr i} {
                set driver [[[$input getNet] getFirstOutput] getInst]
                set above  [[[$driver findITerm A] getNet] getFirstOutput]
                if {$above eq "NULL" || ![string match *_delay_* [[$above getInst] getName]]} break
                bypass $driver
            }
            set action "$i delay buffers fewer"
            if {!$i} {
                # one delay buffer left: up to the common net above
                set delay [[[$input getNet] getFirstOutput] getInst]
                set above [[[[$delay findITerm A] getNet] getFirstOutput] getInst]
                if {[string match "${clock_trunk}_tap_feed_*" [$above getName]]} {
                    set above [[[[$above findITerm A] getNet] getFirstOutput] getInst]
                }
                set net   [[$above findITerm A] getNet]
                set line  [lsearch -inline -index 0 $common $net]
                if {$line eq ""} {
                    puts [format "round %d: tap %s %+.1f ps from the partitions' registers, late at the root" $round $name $off]
                    continue
                }
                lassign $line net x1 y1 x2 y2
                lassign [pin_centre [$delay findITerm A]] x y
                [$delay findITerm A] disconnect
                [$delay findITerm A] connect $net
                $delay setLocation [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}] \
                    [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
                set action "up to [$net getName]"
            }
        }
        incr changed
        puts [format "round %d: tap %s %+.1f ps from the partitions' registers: %s" $round $name $off $action]
    }
    puts [format "round %d: taps within %.1f ps of the partitions' registers, %d changed" $round $worst $changed]
    if {!$changed} break
}
set blocks {}

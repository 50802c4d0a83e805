# ==========================================================================
# eco_clock.tcl : Dongola-ROI clock drivers resized, split, chained or
# delayed on a routed level, in a session of its own, before the ECO's
# repairs (the top's, and the partition's through flow/roi_quarter/
# eco_clock.tcl)
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl

# The database that the changes start from, the list of drivers, and the
# name of the database and net list written; a script that sources this
# one may set them for another round.
if {![info exists clock_round]} {
    set clock_round {detail_route eco_clock_sizes.txt eco_clock}
}
lassign $clock_round clock_source clock_list clock_out
open_tree_stage $build/$clock_source.odb
narrow_rule_widths
set block [ord::get_db_block]

# eco_extract.tcl chose the clock drivers on the extracted wires. They
# change in a session without repairs: swapped in the repairs' session, a
# master stopped the electrical repair there with EST-0104 (inconsistent
# parasitics state), before or after the parasitics were read. The
# router's incremental session follows the changes and guides the changed
# nets again.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc placement {inst} {
    return [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set placed_before    [dict create]
set connected_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [placement $inst]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connected_before [$net getName] [net_pins $net]
}

set db [ord::get_db]

# The half of a clock buffer's loads away from it, along the net's longer
# side, moves to a copy of the buffer halfway between the buffer and those
# loads' centre, so that the copy's input wire and its output wires each
# take about half of the distance. At the loads' centre, the eighth pass's
# copy of tap registers_3_2 read 88.5 ps at SS on its input wire
# (runs/top_eighth_pass.rst).
proc split_clock_net {inst} {
    global block
    set net   [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [iterm_centre $iterm] [list $iterm]]
        }
    }
    if {[llength $loads] < 2} {
        error "eco: clock buffer [$inst getName] has fewer than two loads to share"
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half  [expr {[llength $loads] / 2}]
    set driver [lindex [iterm_centre [$inst findITerm Y]] $axis]
    set middle [lindex $loads $half $axis]
    set moved  [expr {$driver < $middle ? [lrange $loads $half end] : [lrange $loads 0 [expr {$half - 1}]]}]
    set copy   [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_${::clock_out}_split"]
    set output [odb::dbNet_create $block "[$inst getName]_${::clock_out}_split_clock"]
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
    lassign [iterm_centre [$inst findITerm Y]] origin_x origin_y
    set centre_x [expr {$sum_x / [llength $moved]}]
    set centre_y [expr {$sum_y / [llength $moved]}]
    $copy setLocation [expr {($origin_x + $centre_x) / 2}] [expr {($origin_y + $centre_y) / 2}]
    $copy setPlacementStatus PLACED
    puts "eco: [llength $moved] of [llength $loads] loads of [$inst getName] moved to [$copy getName]"
}

# A chain of COUNT buffers of MASTER from the driver DRIVER (an iterm) to
# the centre of the loads LOADS (iterms), evenly spaced on the line between
# them, the last at that centre; the loads leave the driver's net for the
# chain's last net (flow/dongola_roi/eco_clock_choice.tcl).
proc chain_to_loads {driver loads master count label} {
    global block db
    lassign [iterm_centre $driver] x0 y0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [iterm_centre $load] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set feed [$driver getNet]
    foreach load $loads {
        $load disconnect
    }
    for {set step 1} {$step <= $count} {incr step} {
        set name "[[$driver getInst] getName]_${::clock_out}_${label}_$step"
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set output [odb::dbNet_create $block "${name}_clock"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x0 + ($x1 - $x0) * $step / $count}] \
            [expr {$y0 + ($y1 - $y0) * $step / $count}]
        $buffer setPlacementStatus PLACED
        set feed $output
    }
    foreach load $loads {
        $load connect $feed
    }
}

# A clock driver's far loads get chains, each chain a buffer count and its
# loads, each an instance and a pin.
proc repeat_clock_net {inst master chains} {
    global block
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    set index 0
    foreach chain $chains {
        set count [lindex $chain 0]
        set loads {}
        foreach load [lrange $chain 1 end] {
            lassign $load name pin
            set sink [$block findInst $name]
            if {$sink eq "NULL" || [$sink findITerm $pin] eq "NULL"} {
                error "eco: load $name/$pin of clock driver [$inst getName] not found"
            }
            if {[[$sink findITerm $pin] getNet] ne [$output getNet]} {
                error "eco: $name/$pin is not a load of clock driver [$inst getName]"
            }
            lappend loads [$sink findITerm $pin]
        }
        incr index
        chain_to_loads $output $loads $master $count repeat${index}
        puts "eco: $count buffers ($master) from [$inst getName] to [llength $loads] loads"
    }
}

# A clock gate's output net moves behind COUNT buffers of MASTER beside
# the gate, in series.
proc delay_gate_output {inst master count} {
    global block db
    set output [$inst findITerm GCLK]
    set loads  [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
        error "eco: clock gate [$inst getName] has no load to delay"
    }
    lassign [iterm_centre $output] x y
    set feed [$output getNet]
    for {set step 1} {$step <= $count} {incr step} {
        set name "[$inst getName]_${::clock_out}_delay_$step"
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        set net    [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $net
    }
    foreach load $loads {
        $load disconnect
        $load connect $feed
    }
    puts "eco: $count delay buffers ($master) after clock gate [$inst getName], [llength $loads] loads"
}

# The chains go first, so that a split copy of a chained load joins the
# chain's last net rather than the driver's long wire; the delays go last
# (review finding 8.1 in doc/design_review.rst).
set lines [lsearch -all -inline -not -exact [split [string trim [read_file $build/$clock_list]] "\n"] ""]
set ordered {}
foreach action {repeat other delay} {
    foreach line $lines {
        set kind [lindex $line 1]
        if {$kind eq $action || ($action eq "other" && $kind ni {repeat delay})} {
            lappend ordered $line
        }
    }
}

set resized_clocks 0
set split_clocks   0
set repeated       0
set delayed        0
foreach line $ordered {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: clock driver $name not found"
    }
    if {$master eq "split"} {
        split_clock_net $inst
        incr split_clocks
        continue
    }
    if {$master eq "repeat"} {
        if {[$db findMaster [lindex $line 3]] eq "NULL"} {
            error "eco: master [lindex $line 3] not found"
        }
        repeat_clock_net $inst [lindex $line 3] [lrange $line 4 end]
        incr repeated
        continue
    }
    if {$master eq "delay"} {
        if {[$db findMaster [lindex $line 3]] eq "NULL"} {
            error "eco: master [lindex $line 3] not found"
        }
        delay_gate_output $inst [lindex $line 3] [lindex $line 4]
        incr delayed
        continue
    }
    if {[$db findMaster $master] eq "NULL"} {
        error "eco: master $master not found"
    }
    $inst swapMaster [$db findMaster $master]
    incr resized_clocks
}
puts "eco: $resized_clocks clock drivers resized, $split_clocks split, $repeated given chains to far loads, $delayed clock gates delayed"


# Only the changed cells move while the others are locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets lose their wires and get new guides; the ECO routes
# every net again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connected_before $name] || [dict get $connected_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_$clock_out.rpt
set channel [open $build/${clock_out}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel
puts "eco: [dict size $touched] nets changed by the clock drivers"
write_db $build/$clock_out.odb

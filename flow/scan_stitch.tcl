# ==========================================================================
# scan_stitch.tcl : scan chains by location, after global placement
# ==========================================================================

source flow/platform.tcl
open_stage $build/place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set lockup [$db findMaster DLLx1_ASAP7_75t_L]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on a port, made if the port has none.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $bterm connect $net
    }
    return $net
}

# The clock port behind a flop's clock pin, through clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set gate [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "clock of [$inst getName] comes from [$gate getName]"
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Flops in serpentine order along one axis: bands 2 um wide across it, each
# band walked the other way from the one before. Along x for a chain that
# climbs a column, along y for one that runs along a row.
proc serpentine {flops axis forward} {
    set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        if {$axis eq "x"} {
            lassign [list $y $x] x y
        }
        set step [expr {$forward ? $y / $band : -$y / $band}]
        set across [expr {$step % 2 ? -$x : $x}]
        lappend keyed [list $step $across $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A lockup latch, open while its clock is low, on the net that leaves a
# chain. It holds the bit for half a cycle, so the level that takes the
# chain on may clock its next flop later without a hold race.
proc add_lockup {name net clock location} {
    global block lockup
    set latch [odb::dbInst_create $block $lockup $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [port_net $clock]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    lassign $location x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

# An AND gate of a chain's last output and the test mode, behind the test
# mode's port buffer, which holds scan_out low outside test mode, so that it
# is never unknown there.
proc add_output_gate {name net location} {
    global block
    set test_mode ""
    foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set test_mode [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$test_mode eq ""} {
        error "test_mode has no port buffer"
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set output [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $output
    lassign $location x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $output
}

# ==========================================================================
# parts of the chains
# ==========================================================================

# Flops of a clock named in clock_chains take that chain alone, so that no
# chain changes clock. Every other flop is on the main clock.
if {![info exists clock_chains]} {
    set clock_chains {}
}
set flops {}
set clock_flops {}
set main_clock ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {[dict exists $clock_chains $clock]} {
        dict lappend clock_flops $clock $inst
        continue
    }
    if {$main_clock ne "" && $clock ne $main_clock} {
        error "[$inst getName] is clocked by $clock, which has no chain of its own"
    }
    set main_clock $clock
    lappend flops $inst
}
set main_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni [dict values $clock_chains]} {
        lappend main_chains $chain
    }
}

# Chains of hardened blocks, as their own builds counted them, each with
# the place of its scan input pin. They run on the main clock.
set segments {}
foreach {master chain_count} $block_chains {
    set lef  [lsearch -inline -glob $::env(MACRO_LEFS) */$master.lef]
    set file [open [file dirname $lef]/reports/scan_chains.txt]
    set block_lengths [gets $file]
    close $file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        for {set j 0} {$j < $chain_count} {incr j} {
            set pin [[$inst findITerm "scan_in\[$j\]"] getBBox]
            lappend segments [list [$inst getName] $j [lindex $block_lengths $j] [$pin xMin] [$pin yMin]]
        }
    }
}
set segments [lsort -dictionary -index 0 $segments]

set total [llength $flops]
foreach segment $segments {
    incr total [lindex $segment 2]
}
set target [expr {double($total) / [llength $main_chains]}]

# ==========================================================================
# order of each chain
# ==========================================================================

# In columns, a chain climbs the west half of its flops and comes down the
# east half, so it starts and ends at the south edge. In rows, for a level
# whose scan pins are on the west edge, a chain runs east along the south
# half and back along the north half, taking its block chains, east to
# west, where it passes under their pins.
proc chain_order {slice own} {
    global chain_shape
    set half [expr {[llength $slice] / 2}]
    if {$chain_shape eq "columns"} {
        return [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] y 1] \
            [serpentine [lrange $slice $half end] y 0]]
    }
    set own [lsort -integer -decreasing -index 3 $own]
    set order [serpentine [lrange $slice 0 [expr {$half - 1}]] x 1]
    foreach inst [serpentine [lrange $slice $half end] x 0] {
        while {[llength $own] && [lindex [centre $inst] 0] < [lindex $own 0 3]} {
            lappend order [lindex $own 0]
            set own [lrange $own 1 end]
        }
        lappend order $inst
    }
    return [concat $order $own]
}

# The main clock's flops are cut into one slice per main chain, with counts
# that bring every chain to the mean length: in columns west to east, in
# rows south to north.
if {$chain_shape eq "columns"} {
    set flops [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
} else {
    set flops [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 1] $inst}]]
}
set flops [lmap item $flops {lindex $item 1}]

# Each block chain goes to the main chain whose flops lie nearest to its
# pins, judged on an even cut of the flops, with 20 um added for each block
# chain that the main chain already has. A chain leaves a block through the
# block's lockup latch, half a cycle late, so the flop that follows must be
# close by: a chain of the centre column that ran out to quarter 3 and back
# missed setup by 27.7 ps there after the tree's repair.
set count   [llength $main_chains]
set even    [expr {double([llength $flops]) / $count}]
set penalty [expr {20 * [$block getDbUnitsPerMicron]}]
set places  [lmap inst $flops {centre $inst}]
set shares  {}
for {set index 0} {$index < $count} {incr index} {
    dict set shares $index {}
}
foreach segment $segments {
    lassign $segment name j length x y
    set best ""
    for {set index 0} {$index < $count} {incr index} {
        set nearest ""
        foreach place [lrange $places [expr {round($index * $even)}] [expr {round(($index + 1) * $even) - 1}]] {
            lassign $place flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set cost [expr {$nearest + $penalty * [llength [dict get $shares $index]]}]
        if {$best eq "" || $cost < $lowest} {
            set best   $index
            set lowest $cost
        }
    }
    dict lappend shares $best $segment
}

set orders   {}
set taken    0
set assigned 0
for {set index 0} {$index < $count} {incr index} {
    set own [dict get $shares $index]
    set segment_length 0
    foreach segment $own {
        incr segment_length [lindex $segment 2]
    }
    if {$index == $count - 1} {
        set size [expr {[llength $flops] - $taken}]
    } else {
        set size [expr {max(0, round(($index + 1) * $target) - $assigned - $segment_length)}]
        set size [expr {min($size, [llength $flops] - $taken)}]
    }
    incr assigned [expr {$size + $segment_length}]
    set slice [lrange $flops $taken [expr {$taken + $size - 1}]]
    incr taken $size
    dict set orders [lindex $main_chains $index] [chain_order $slice $own]
}

dict for {clock chain} $clock_chains {
    if {![dict exists $clock_flops $clock]} {
        error "no flop is clocked by $clock"
    }
    set slice [lmap inst [dict get $clock_flops $clock] {list [lindex [centre $inst] 1] $inst}]
    set slice [lmap item [lsort -integer -index 0 $slice] {lindex $item 1}]
    dict set orders $chain [chain_order $slice {}]
}

# ==========================================================================
# last flop of each chain
# ==========================================================================

# Where the level asks for it, each chain ends on a flop that the reset of
# its own clock's domain clears within four clock edges, the shortest reset
# that the specification allows, so that scan_out is known once reset has
# been held. Each domain's reset is held alone, so a synchroniser's first
# stage never counts as cleared. Of the chain's cleared flops, the one
# nearest to its scan_out pin moves to its end.
if {![info exists chain_end]} {
    set chain_end latch
}
if {$chain_end eq "reset"} {
    source flow/scan_reset.tcl
    set cleared {}
    dict for {clock nets} $reset_nets {
        set domain [expr {$clock eq $main_clock ? $flops : [dict get $clock_flops $clock]}]
        set cleared [dict merge $cleared [reset_cleared $domain $nets 4]]
    }
    dict for {chain order} $orders {
        set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set best ""
        foreach element $order {
            if {[llength $element] != 1 || ![dict exists $cleared $element]} continue
            lassign [centre $element] x y
            set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
            if {$best eq "" || $distance < $nearest} {
                set best    $element
                set nearest $distance
            }
        }
        if {$best eq ""} {
            error "scan chain $chain holds no flop that reset clears"
        }
        set index [lsearch -exact $order $best]
        dict set orders $chain [concat [lreplace $order $index $index] [list $best]]
    }
}

# ==========================================================================
# stitching
# ==========================================================================

# Each element is a flop or a block chain, and every element of a chain is
# on one clock.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set previous_clock ""
    set chain_clock ""
    set length 0
    foreach element [dict get $orders $chain] {
        set clock [expr {[llength $element] == 1 ? [clock_port $element] : $main_clock}]
        if {$chain_clock ne "" && $clock ne $chain_clock} {
            error "scan chain $chain changes clock from $chain_clock to $clock"
        }
        set chain_clock $clock

        if {[llength $element] == 1} {
            [$element findITerm SI] connect $previous
            set previous [[$element findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$element getName]_scan_q"]
                [$element findITerm QN] connect $previous
            }
            set previous_clock $clock
            incr length
        } else {
            lassign $element name j segment_length
            set inst [$block findInst $name]
            set input [$inst findITerm "scan_in\[$j\]"]
            $input disconnect
            $input connect $previous
            set output [$inst findITerm "scan_out\[$j\]"]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${name}_scan_out_$j"]
                $output connect $previous
            }
            set previous_clock ""
            incr length $segment_length
        }
    }

    # The chain's last stage sits next to its scan_out pin: a lockup latch,
    # where a level's chains leave through one, or a gate that holds
    # scan_out low outside test mode. A block chain already ends in its own
    # lockup latch.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set pin  [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
    if {$chain_end eq "reset"} {
        set previous [add_output_gate "scan_out_gate_$chain" $previous [list $x $y]]
    } elseif {$previous_clock ne ""} {
        set previous [add_lockup "scan_lockup_$chain" $previous $previous_clock [list $x $y]]
    }
    $port connect $previous
    lappend lengths $length
}

puts "scan chains: $lengths"
file mkdir $build/reports
set file [open $build/reports/scan_chains.txt w]
puts $file $lengths
close $file

# The RTL ties the scan outputs low. Tie cells and buffers left without a
# load by the moved ports go, until none is left.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}

set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match {TIE*} [[$inst getMaster] getName]]
            && ![string match {BUF*} [[$inst getMaster] getName]]} continue
        if {![unloaded $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Each scan port gets its buffer, as every other port has.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set name [string map {[ _ ] {}} $port]
        set net [[$block findBTerm $port] getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
            -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    }
}

report_stage scan_stitch
write_db $build/scan_stitch.odb

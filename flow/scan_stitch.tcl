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

# A lockup latch, open while its clock is low, on the net that leaves one
# part of a chain. It holds the bit for half a cycle, so the next part may
# be clocked later, or by another clock, without a hold race.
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

# ==========================================================================
# parts of the chains
# ==========================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Chains of hardened blocks, as their own builds counted them, each with
# the place of its scan pins. Block chains j and j+1 of a block go to one
# chain of this level.
set segments {}
foreach {master chain_count} $block_chains {
    set file [open [file dirname $build]/$master/reports/scan_chains.txt]
    set block_lengths [gets $file]
    close $file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        for {set j 0} {$j < $chain_count} {incr j} {
            set pin [[$inst findITerm "scan_in\[$j\]"] getBBox]
            lappend segments [list [$inst getName] $j [lindex $block_lengths $j] [$pin xMin]]
        }
    }
}
set segments [lsort -dictionary -index 0 $segments]
set per_chain [expr {max(1, [llength $segments] / $scan_chains)}]

set total [llength $flops]
foreach segment $segments {
    incr total [lindex $segment 2]
}
set target [expr {double($total) / $scan_chains}]

# ==========================================================================
# order of each chain
# ==========================================================================

# The level's flops are cut into one slice per chain, with counts that
# bring every chain to the mean length. In columns, the slices run west to
# east and each chain climbs the west half of its slice and comes down the
# east half, so it starts and ends at the south edge. In rows, for a level
# whose scan pins are on the west edge, the slices run south to north and
# each chain runs east along the south half of its slice and back along the
# north half, taking its block chains where it passes under their pins.
if {$chain_shape eq "columns"} {
    set flops [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
} else {
    set flops [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 1] $inst}]]
}
set flops [lmap item $flops {lindex $item 1}]

set orders   {}
set taken    0
set assigned 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set own [lrange $segments [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set segment_length 0
    foreach segment $own {
        incr segment_length [lindex $segment 2]
    }
    if {$chain == $scan_chains - 1} {
        set count [expr {[llength $flops] - $taken}]
    } else {
        set count [expr {max(0, round(($chain + 1) * $target) - $assigned - $segment_length)}]
        set count [expr {min($count, [llength $flops] - $taken)}]
    }
    incr assigned [expr {$count + $segment_length}]
    set slice [lrange $flops $taken [expr {$taken + $count - 1}]]
    incr taken $count
    set half [expr {[llength $slice] / 2}]

    if {$chain_shape eq "columns"} {
        set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] y 1] \
            [serpentine [lrange $slice $half end] y 0]]
    } else {
        set outward [serpentine [lrange $slice 0 [expr {$half - 1}]] x 1]
        set back    [serpentine [lrange $slice $half end] x 0]
        set order $outward
        foreach inst $back {
            while {[llength $own] && [lindex [centre $inst] 0] < [lindex $own 0 3]} {
                lappend order [lindex $own 0]
                set own [lrange $own 1 end]
            }
            lappend order $inst
        }
        set order [concat $order $own]
    }

    # Flops of any clock but the core clock close the chain. The one change
    # of clock is then from the core clock, through a latch open in its low
    # phase, which keeps half a core cycle of hold margin. Placed by
    # location, the top's chains changed clock 830 times, and each latch
    # that the APB clock opened fed a core flop at the APB clock's falling
    # edge, between core edges: 415 hold misses of up to 264 ps at FF.
    set late {}
    set order [lmap element $order {
        if {[llength $element] == 1 && [clock_port $element] ne "clk"} {
            lappend late $element
            continue
        }
        set element
    }]
    lappend orders [concat $order $late]
}

# ==========================================================================
# stitching
# ==========================================================================

# Each element is a flop or a block chain. A lockup latch goes wherever the
# clock changes, and at the end of a chain that ends on a flop of this level.
set lengths {}
set latches 0
set chain -1
foreach order $orders {
    incr chain
    set previous [port_net "scan_in\[$chain\]"]
    set previous_clock ""
    set previous_place ""
    set length 0
    foreach element $order {
        if {[llength $element] == 1} {
            set clock [clock_port $element]
        } else {
            set clock clk
        }
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set previous [add_lockup "scan_lockup_${chain}_[incr latches]" $previous $previous_clock $previous_place]
        }

        if {[llength $element] == 1} {
            [$element findITerm SI] connect $previous
            set previous [[$element findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$element getName]_scan_q"]
                [$element findITerm QN] connect $previous
            }
            set previous_clock $clock
            set previous_place [centre $element]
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
            set box [$output getBBox]
            set previous_clock ""
            set previous_place [list [$box xMin] [$box yMin]]
            incr length $segment_length
        }
    }

    # A block chain already ends in its own lockup latch. A chain that ends
    # on a flop of this level gets one at its scan_out pin.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$previous_clock ne ""} {
        set pin  [$port getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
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

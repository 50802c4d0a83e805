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
        set driver [$net getFirstOutput]
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "clock of [$inst getName] comes from [$gate getName]"
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Flops in serpentine order: bands 2 um high, each band walked in the
# opposite direction to the one before.
proc serpentine {flops upward} {
    set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set x [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $x $inst]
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

# scan flops of this level, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [centre $inst] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]

# Chains of hardened blocks, as their own builds counted them. Block chain
# j of the b-th block joins chain (b * per_block + j) / per_chain, so each
# chain takes whole block chains from one block.
set segments {}
foreach {master chain_count} $block_chains {
    set file [open [file dirname $build]/$master/reports/scan_chains.txt]
    set block_lengths [gets $file]
    close $file
    set instances [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]]
    foreach name $instances {
        for {set j 0} {$j < $chain_count} {incr j} {
            lappend segments [list $name $j [lindex $block_lengths $j]]
        }
    }
}
set per_chain [expr {max(1, [llength $segments] / $scan_chains)}]

set total [llength $flops]
foreach segment $segments {
    incr total [lindex $segment 2]
}
set target [expr {double($total) / $scan_chains}]

# ==========================================================================
# chains
# ==========================================================================

# Chain k takes its block chains, then as many of this level's flops, in
# west-to-east order, as bring it to the mean length.
set taken    0
set assigned 0
set lengths  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set own_segments [lrange $segments [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set segment_length 0
    foreach segment $own_segments {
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

    # Flops of each clock in turn, pclk before clk; each climbs the west
    # half of the slice and comes down the east half.
    set by_clock {}
    foreach inst $slice {
        dict lappend by_clock [clock_port $inst] $inst
    }
    set order {}
    foreach clock [lsort -decreasing [dict keys $by_clock]] {
        set part [dict get $by_clock $clock]
        set half [expr {[llength $part] / 2}]
        lappend order $clock [concat [serpentine [lrange $part 0 [expr {$half - 1}]] 1] \
            [serpentine [lrange $part $half end] 0]]
    }

    # scan_in, this level's flops, then the block chains
    set previous [port_net "scan_in\[$chain\]"]
    set previous_clock ""
    set last_flop ""
    set length 0
    foreach {clock part} $order {
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set previous [add_lockup "scan_lockup_${chain}_$previous_clock" $previous $previous_clock [centre $last_flop]]
        }
        foreach inst $part {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
            set last_flop $inst
            incr length
        }
        set previous_clock $clock
    }
    if {$previous_clock ne "" && $previous_clock ne "clk" && [llength $own_segments]} {
        set previous [add_lockup "scan_lockup_${chain}_$previous_clock" $previous $previous_clock [centre $last_flop]]
    }
    foreach segment $own_segments {
        lassign $segment name j segment_length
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
        incr length $segment_length
    }

    # A chain that ends on a flop of this level leaves through a lockup
    # latch at its scan_out pin, so that the next block's first flop holds
    # it; a block chain already ends in one.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {![llength $own_segments]} {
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

# Tie cells left without a load by the moved scan ports go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}

report_stage scan_stitch
write_db $build/scan_stitch.odb

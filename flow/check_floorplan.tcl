# ==========================================================================
# check_floorplan.tcl : placed level against its floorplan and scan plan
# ==========================================================================

source flow/platform.tcl

set placed  [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/detail_place.odb"}]
set limits  signoff/$design.limits.toml
set faults  {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {object} {
    set b [$object getBBox]
    return [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}

proc bus_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $bterm]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc is_filler {inst} {
    return [string match TAPCELL* [[$inst getMaster] getName]]
}

# ==========================================================================
# utilization
# ==========================================================================

# The scan swap stage recorded the starting utilization: cells and macros
# over the core at the floorplan, scan flops included.
if {[info exists chain_end] && $chain_end eq "reset"} {
    read_libraries
}
read_db $placed
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    fault "the database holds no starting utilization"
    set start 0.0
} else {
    set start [$property getValue]
}
puts [format "starting utilization %.3f" $start]
if {[info exists start_utilization] && abs($start - $start_utilization) > 0.015} {
    fault [format "starting utilization %.3f, planned %.3f" $start $start_utilization]
}

set now [utilization]
puts [format "placed utilization %.3f" $now]
if {$now > $start + 0.10} {
    fault [format "utilization grew from %.3f to %.3f in placement" $start $now]
}

# ==========================================================================
# macros: orientation, halos and keep-outs
# ==========================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set wanted [dict get {fakeram_256x128 bank_halo roi_quarter quarter_halo} $master]
    if {$master eq "fakeram_256x128" && $design eq "dongola_roi"} {
        set wanted buffer_halo
    }
    lassign [set $wanted] halo_x halo_y

    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < $halo_x - 0.001 || [microns [$halo xMax]] < $halo_x - 0.001
        || [microns [$halo yMin]] < $halo_y - 0.001 || [microns [$halo yMax]] < $halo_y - 0.001} {
        fault "macro $name lacks its halo of $halo_x by $halo_y um"
    }

    # A memory stands flipped in y, clock pin to the south.
    if {$master eq "fakeram_256x128"} {
        if {$orient ni {MX R180}} {
            fault "memory $name is in $orient, not flipped in y"
        }
        set clock_pin [box [$inst findITerm clk]]
        if {[lindex $clock_pin 1] > ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} {
            fault "memory $name has its clock pin at its north end"
        }
    } elseif {$orient ni {R0 MY}} {
        fault "block $name is in $orient, not upright with its pins to the south"
    }
}

# At the top, the read ports of every quarter face the centre column: the
# two west quarters stand in R0, the two east ones mirrored in x.
if {$design eq "dongola_roi"} {
    set blocks [lsort -integer -index 0 [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "roi_quarter" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
    }]]
    foreach item $blocks wanted {R0 R0 MY MY} {
        set inst [lindex $item 1]
        if {[$inst getOrient] ne $wanted} {
            fault "quarter [$inst getName] is in [$inst getOrient], not $wanted with its read ports to the centre column"
        }
    }
}

# Memories in facing pairs: pins of the west one face east, across a
# channel of 10 um, to the pins of the east one.
set memories [lsort -integer -index 0 [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
foreach {west east} $memories {
    set west [lindex $west 1]
    set east [lindex $east 1]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[$west getOrient] ne "R180" || [$east getOrient] ne "MX" || abs($gap - 10.0) > 0.1} {
        fault "memories [$west getName] and [$east getName] do not face a 10 um pin channel"
    }
}

# No cell in any macro's halo, nor in a placement blockage.
set keep_outs {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} continue
    lassign [box $inst] x0 y0 x1 y1
    lappend keep_outs [$inst getName] [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
}
foreach blockage [$block getBlockages] {
    lappend keep_outs blockage [box $blockage]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    set cell [box $inst]
    foreach {owner area} $keep_outs {
        if {[overlap $cell $area]} {
            if {[incr intruders] <= 5} {
                fault "cell [$inst getName] lies in the keep-out of $owner"
            }
        }
    }
}

# ==========================================================================
# pins: sides and bit order
# ==========================================================================

proc side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    lassign [box $bterm] x0 y0 x1 y1
    if {$y0 == [$die yMin]} { return south }
    if {$x0 == [$die xMin]} { return west }
    if {$y1 == [$die yMax]} { return north }
    return east
}

set south_ports {clk pix_data pix_frame_start pix_row_start pix_row_end out_data out_valid out_last out_ready}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [regsub {\[\d+\]$} [$bterm getName] {}]
    set wanted south
    if {$design eq "dongola_roi" && $port ni $south_ports} {
        set wanted west
    }
    if {[side $bterm] ne $wanted} {
        fault "pin [$bterm getName] is on the [side $bterm] edge, not the $wanted"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
                fault "pin [$bterm getName] is above $max_routing_layer"
            }
        }
    }
}

# Bit 0 at the west end of a south bus, at the south end of a west bus.
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> base]} {
        dict set buses $base 1
    }
}
# At the top the pixel bus follows its quarters' own pins instead (below).
if {$design eq "dongola_roi"} {
    dict unset buses pix_data
}
foreach bus [dict keys $buses] {
    set previous ""
    foreach bterm [bus_bits $bus] {
        lassign [box $bterm] x0 y0
        set place [expr {[side $bterm] eq "south" ? $x0 : $y0}]
        if {$previous ne "" && $place <= $previous} {
            fault "bus $bus is out of bit order at [$bterm getName]"
            break
        }
        set previous $place
    }
}

# At the top, pixel slice s lies under quarter s's pixel pins, the whole
# bus with bit 0 at the west end, and the streams under the centre column.
if {$design eq "dongola_roi"} {
    set quarters [lsort -integer -index 0 [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "roi_quarter" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
    }]]
    set pixels [bus_bits pix_data]
    foreach item $quarters slice {0 1 2 3} {
        set inst [lindex $item 1]
        set places {}
        for {set bit 0} {$bit < 128} {incr bit} {
            lassign [box [$inst findITerm "pix_data\[$bit\]"]] px0 py0 px1
            lappend places [list [expr {$px0 + $px1}] $bit]
        }
        set places [lsort -integer -index 0 $places]
        foreach bterm [lrange $pixels [expr {128 * $slice}] [expr {128 * $slice + 127}]] place $places {
            lassign [box $bterm] x0 y0 x1
            lassign $place centre bit
            if {abs(($x0 + $x1) - $centre) > 2} {
                fault "pin [$bterm getName] is not under pin pix_data\[$bit\] of quarter $slice"
                break
            }
        }
    }
    set west ""
    foreach bterm $pixels {
        lassign [box $bterm] x0
        if {$west ne "" && $x0 <= $west} {
            fault "pin [$bterm getName] is not east of the bit before it"
            break
        }
        set west $x0
    }
    set centre_x0 [lindex [box [lindex $quarters 1 1]] 2]
    set centre_x1 [lindex [box [lindex $quarters 2 1]] 0]
    foreach bus {out_data out_valid out_last out_ready clk} {
        foreach bterm [bus_bits $bus] {
            lassign [box $bterm] x0
            if {$x0 < $centre_x0 || $x0 > $centre_x1} {
                fault "pin [$bterm getName] is not under the centre column"
                break
            }
        }
    }
}

# ==========================================================================
# scan chains
# ==========================================================================

# Each chain runs from scan_in to scan_out through scan flops, lockup
# latches, repair buffers, the chains of hardened blocks and the scan
# output gate, and stays on one clock. A clock named in clock_chains has its
# chain alone, and the chains of the main clock are balanced within 10%. A
# level's chains end either on a lockup latch or on a flop that reset
# clears.
if {![info exists clock_chains]} {
    set clock_chains {}
}
if {![info exists chain_end]} {
    set chain_end latch
}

set block_lengths {}
foreach {master count} $block_chains {
    set lef  [lsearch -inline -glob $::env(MACRO_LEFS) */$master.lef]
    set file [open [file dirname $lef]/reports/scan_chains.txt]
    dict set block_lengths $master [gets $file]
    close $file
}

# The scan loads of a net, through repair buffers, inverters and the scan
# output gate: scan inputs of flops, lockup latches and block scan inputs,
# or "port" for the net of the chain's scan_out port.
proc scan_loads {net last} {
    global block_lengths
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq $last} {
            lappend found port
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
                || ([dict exists $block_lengths $master] && [string match scan_in* $pin])} {
                lappend found $iterm
            } elseif {([regexp {^(BUF|INV|HB)} $master] || [string match scan_out_gate* [$inst getName]]) && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    if {$net eq "NULL"} {
        return ""
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set visited {}
set lengths {}
set last_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        fault "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set clocks {}
    while {$net ne "NULL" && $net ne [$output getNet]} {
        set loads [scan_loads $net [$output getNet]]
        if {[llength $loads] != 1} {
            set net "NULL"
            break
        }
        set iterm [lindex $loads 0]
        if {$iterm eq "port"} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set net [[$inst findITerm QN] getNet]
            dict incr visited [$inst getName]
            incr length
            set last flop
            dict set last_flops $chain $inst
            set clock [clock_source [$inst findITerm CLK]]
        } elseif {[string match DLL* $master]} {
            set net [[$inst findITerm Q] getNet]
            set last latch
            set clock [clock_source [$inst findITerm CLK]]
        } else {
            regexp {scan_in\[(\d+)\]} [[$iterm getMTerm] getName] -> j
            set net [[$inst findITerm "scan_out\[$j\]"] getNet]
            incr length [lindex [dict get $block_lengths $master] $j]
            set last block
            set clock [clock_source [$inst findITerm clk]]
        }
        if {[lindex $clocks end] ne $clock} {
            lappend clocks $clock
        }
        if {$length > 1000000} break
    }
    if {$net eq "NULL"} {
        fault "chain $chain is broken after $length flops"
        continue
    }
    if {[llength $clocks] > 1} {
        fault "chain $chain changes clock: [join $clocks { to }]"
    }
    set clock [lindex $clocks 0]
    if {$chain_end eq "latch" && $last ne "latch" && $last ne "block"} {
        fault "chain $chain leaves without a lockup latch"
    }
    if {$chain_end eq "reset" && $last ne "flop"} {
        fault "chain $chain ends on a $last, not on a flop"
        dict unset last_flops $chain
    }
    foreach {named named_chain} $clock_chains {
        if {($clock eq $named) != ($chain == $named_chain)} {
            fault "chain $chain holds $clock flops, and $named has chain $named_chain alone"
        }
    }
    lappend lengths $chain $length
}
puts "scan chains: [dict values $lengths]"

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $visited [$inst getName]]} {
            fault "scan flop [$inst getName] is on no chain"
            break
        }
    }
}

set main {}
dict for {chain length} $lengths {
    if {$chain ni [dict values $clock_chains]} {
        lappend main $length
    }
}
if {[llength $main] == $scan_chains - [dict size $clock_chains]} {
    set mean [expr {[tcl::mathop::+ {*}$main] / double([llength $main])}]
    set spread [expr {([tcl::mathfunc::max {*}$main] - [tcl::mathfunc::min {*}$main]) / $mean}]
    puts [format "main clock chains differ by %.1f%% of their mean length" [expr {100 * $spread}]]
    if {$spread > 0.10} {
        fault [format "main clock chains differ by %.1f%% of their mean length" [expr {100 * $spread}]]
    }
}

# Where chains end on a flop that reset clears within four clock edges, the
# functional constraints are read to find those flops.
if {$chain_end eq "reset"} {
    read_constraints $::env(SDC)
    source flow/scan_reset.tcl
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_source [$inst findITerm CLK]] $inst
        }
    }
    set cleared {}
    dict for {clock nets} $reset_nets {
        set cleared [dict merge $cleared [reset_cleared [dict get $domains $clock] $nets 4]]
    }
    dict for {chain inst} $last_flops {
        if {![dict exists $cleared $inst]} {
            fault "chain $chain ends on [$inst getName], which reset does not clear"
        } else {
            puts "chain $chain ends on [$inst getName], cleared at reset edge [dict get $cleared $inst]"
        }
    }
}
# ==========================================================================
# routing and supply layers, against the specification's limits
# ==========================================================================

set file [open $limits]
set text [read $file]
close $file
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
if {$max_routing_layer ne $top_layer} {
    fault "the flow routes signals to $max_routing_layer, the specification to $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
    fault "the grid reaches $supply_pin_layer, the specification $top_supply_layer"
}

set highest 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
}
set wanted [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
if {$highest != $wanted} {
    fault "the supply grid reaches routing level $highest, not $supply_pin_layer"
}

# ==========================================================================
# verdict
# ==========================================================================

if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASS"

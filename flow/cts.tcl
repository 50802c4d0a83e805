# ==========================================================================
# cts.tcl : clock trees, with the banks on the register tree
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_stage $build/detail_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The latest arrival of a rising clock at a pin at SS, in ps.
proc pin_arrival {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        # an instance named after a net, with a slash in its name
        set split [string last / $name]
        set inst  [string range $name 0 [expr {$split - 1}]]
        set pin   [get_pins "[string map {/ \\/ [ \\[ ] \\]} $inst][string range $name $split end]"]
    }
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "* slow *" " [$path tag] "]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clock arrival at $name"
    }
    return $latest
}

proc mean_register_arrival {} {
    set sum   0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [pin_arrival [$inst getName]/CLK]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The register nearest a place on the register tree built from a net.
proc nearest_register {place root} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![string match "*_${root}_regs" [$net getName]]} continue
        set span [distance $place [centre $inst]]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $inst]
        }
    }
    return [lindex $best 1]
}

# The tree builder gives the banks a macro tree of their own, clocked well
# before the registers that feed and read them. Their clock pins leave the
# net while the tree is built, and each keeps the registers nearest to it
# on the same net, whose leaf it joins afterwards.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tree_macro} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    set place [centre $inst]
    set near  {}
    foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[[$other getMaster] isBlock] || ![$sink isInputSignal]} continue
        if {![string match {*DF*} [[$other getMaster] getName]]} continue
        lappend near [list [distance $place [centre $other]] [$other getName]]
    }
    if {![llength $near]} {
        error "no register shares the clock net of [$inst getName]"
    }
    lappend banks [list $inst [lmap item [lrange [lsort -integer -index 0 $near] 0 7] {lindex $item 1}]]
    $iterm disconnect
}

# A hardened block's clock pin also leaves the net. The tree builder would
# balance the block's own insertion delay by a chain of delay buffers at
# the root of the register tree, which adds it to every register.
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tree_macro} continue
    set iterm [$inst findITerm clk]
    lappend blocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}

repair_clock_inverters
if {![info exists clock_trunk]} {
    clock_tree_synthesis \
        -root_buf             $clock_root_buffer \
        -buf_list             $clock_buffers \
        -sink_clustering_enable \
        -repair_clock_nets \
        {*}$clock_tree_options
}

# A level may bound the length of a clock wire (clock_max_wire, in um), so
# that each longer clock net gets repeaters. Unbounded, the gate feeds and
# the partitions' clock pins, each driven from beside a tree net's driver,
# took wires of up to 268 um at the top.
proc repair_long_clock_wires {where} {
    if {![info exists ::clock_max_wire]} return
    set before [llength [[ord::get_db_block] getInsts]]
    estimate_placement
    repair_clock_nets -max_wire_length $::clock_max_wire
    puts "clock wires over $::clock_max_wire um $where: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] repeaters"
}
if {![info exists clock_trunk]} {
    repair_long_clock_wires "after the tree builder"
}

# Arrivals on the built tree, with the clocks propagated.
estimate_placement
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# The net, among a clock net and those above it in the tree, whose driver's
# arrival at SS plus a buffer's delay best matches a target. Gives the net
# and that arrival. With a top level, the search stops below the nets of
# that level, which the tree builder names clknet_LEVEL_...
proc tree_net {net target delay {top_level -1}} {
    set best ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {[regexp {^clknet_(\d+)_} [$net getName] -> level] && $level < $top_level} break
        set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set off [expr {abs($arrival + $delay - $target)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off $net $arrival]
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [lrange $best 1 2]
}

# A clock buffer beside a clock pin, driven by a net of the tree, placed
# the given distance below the pin.
proc hang {inst net master {pin_name clk} {below 2000}} {
    global db block
    set pin    [$inst findITerm $pin_name]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "[$inst getName]_clock_buffer"]
    set output [odb::dbNet_create $block "[$inst getName]_clock"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    $pin connect $output
    lassign [pin_centre $pin] x y
    $buffer setLocation $x [expr {max($y - $below, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
}

# A buffer that joins a tree net stands beside the net's driver, so that
# the net takes only its input pin and the buffer drives the wire: hung at
# their loads instead, gate buffers put long wires on nodes of the register
# tree and slowed every register below them.
proc beside_driver {buffer net} {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The clock port that a clock net comes from, through the tree's buffers.
proc root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The clock pins of the registers below a net, through the tree's buffers.
proc register_pins {net} {
    set pins {}
    if {$net eq "NULL"} {
        return $pins
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pins {*}[register_pins [[$inst findITerm Y] getNet]]
        } elseif {[string match {*DF*} $master]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A buffer taken out of the tree, its loads moved to its input net.
proc bypass {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}

# A level may give one clock a designed trunk, with leaf trees below taps.
if {[info exists clock_trunk]} {
    source flow/trunk.tcl
}

# Clock gates. The tree builder puts the gates on a tree of their own and
# balances it against the register tree with delay buffers (CTS-0033);
# across the top's band that put its registers near 640 ps at SS, and
# balanced gated against free registers only to 30 to 110 ps at FF. For
# each clock in gate_clocks, those delay buffers are taken out, and the
# gates leave their tree for the register tree: the gates that would join
# one net of it share a clock buffer, fed from beside the driver of the net above the
# register leaf nearest to them whose arrival, plus the buffer and the
# gates' own insertion delay to their registers, best matches the free
# registers' mean. The gates' tree, which then drives nothing, is removed.
if {[llength $gate_clocks]} {
    set bypassed 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $gate_clocks [lindex [split [$inst getName] _] end]] >= 0
            && [string match delaybuf_* [$inst getName]]} {
            bypass $inst
            incr bypassed
        }
    }
    puts "$bypassed delay buffers taken out"
}

# A clock port whose net runs to the tree's root buffer gives the port's
# driving cell that whole wire: at the top, 108 ps at SS on the clk port.
# A buffer at the port takes the wire.
if {![info exists port_clock_buffers]} {
    set port_clock_buffers {}
}
foreach port $port_clock_buffers {
    set bterm  [$block findBTerm $port]
    set net    [$bterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "${port}_port_clock_buffer"]
    set output [odb::dbNet_create $block "${port}_port_clock"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}] \
        [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setPlacementStatus PLACED
    puts "$port drives its tree through [$buffer getName]"
}
estimate_placement
sta::worst_slack_cmd max

# The clock pins of the registers below a group of gates.
proc group_pins {gates} {
    set pins {}
    foreach gate $gates {
        lappend pins {*}[register_pins [[$gate findITerm GCLK] getNet]]
    }
    return $pins
}

foreach gate_clock $gate_clocks {
    estimate_placement
    sta::worst_slack_cmd max
    set free {}
    foreach inst [$block getInsts] {
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match "*_${gate_clock}_regs" [$net getName]]} {
            lappend free "[$inst getName]/CLK"
        }
    }
    if {![llength $free]} {
        puts "$gate_clock: no register outside the clock gates, the gates stay"
        continue
    }
    set registers [mean_arrival $free]
    puts [format "%s: %d free registers at %.1f ps" $gate_clock [llength $free] $registers]
    set gates {}
    set above {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {[root_port $clock] ne $gate_clock} continue
        set pins [register_pins [[$inst findITerm GCLK] getNet]]
        if {![llength $pins]} {
            error "clock gate [$inst getName] clocks no register"
        }
        set insertion [expr {[mean_arrival $pins] - [pin_arrival [$inst getName]/CLK]}]
        lappend gates [list $inst $insertion]
        # the buffers above the gate, the gates' tree's own
        while {$clock ne "NULL" && ![llength [$clock getBTerms]]} {
            set driver [$clock getFirstOutput]
            if {$driver eq "NULL"} break
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]] || [string match "*_regs" [$clock getName]]
                || [string match *_port_clock_buffer [$buffer getName]]} break
            dict set above [$buffer getName] 1
            set clock [[$buffer findITerm A] getNet]
        }
    }

    # Gates that join one net share a clock buffer at their centre, up to
    # gate_group gates a buffer, taken from west to east. A feed buffer
    # beside the net's driver drives the wire to it. With the gate buffer
    # itself beside the driver, its wire to gates 100 um and more away left
    # the fourth packetizer's skid gates 75 ps late at FF.
    set groups {}
    foreach item $gates {
        lassign $item inst insertion
        set target [expr {$registers - $insertion}]
        set leaf [[[nearest_register [pin_centre [$inst findITerm CLK]] $gate_clock] findITerm CLK] getNet]
        lassign [tree_net $leaf $target $gate_buffer_delay $gate_top_level] net arrival
        dict lappend groups [$net getName] [list $inst $leaf [lindex [pin_centre [$inst findITerm CLK]] 0]]
        [$inst findITerm CLK] disconnect
    }
    set chunks {}
    foreach {name members} $groups {
        set members [lsort -integer -index 2 $members]
        set count [expr {([llength $members] + $gate_group - 1) / $gate_group}]
        set size  [expr {([llength $members] + $count - 1) / $count}]
        for {set i 0} {$i < [llength $members]} {incr i $size} {
            lappend chunks $name [lrange $members $i [expr {$i + $size - 1}]]
        }
    }
    set hung {}
    foreach {name members} $chunks {
        set number [llength $hung]
        set feed   [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "${gate_clock}_gate_feed_$number"]
        set wire   [odb::dbNet_create $block "${gate_clock}_gate_feed_clock_$number"]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] "${gate_clock}_gate_buffer_$number"]
        set output [odb::dbNet_create $block "${gate_clock}_gate_clock_$number"]
        $wire setSigType CLOCK
        $output setSigType CLOCK
        [$feed findITerm A] connect [$block findNet $name]
        [$feed findITerm Y] connect $wire
        [$buffer findITerm A] connect $wire
        [$buffer findITerm Y] connect $output
        set xs 0
        set ys 0
        foreach member $members {
            [[lindex $member 0] findITerm CLK] connect $output
            lassign [pin_centre [[lindex $member 0] findITerm CLK]] x y
            incr xs $x
            incr ys $y
        }
        beside_driver $feed [$block findNet $name]
        $buffer setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend hung [list $feed $buffer [lindex $members 0 1] [lmap member $members {lindex $member 0}]]
        puts "[llength $members] clock gates of $gate_clock join $name"
    }

    # the tree builder's dummy loads on the gates' tree
    foreach name [dict keys $above] {
        set net [[[$block findInst $name] findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && [[$inst findITerm Y] getNet] eq "NULL"} {
                dict set above [$inst getName] 1
            }
        }
    }
    # the gates' tree, now without loads
    set removed 0
    while 1 {
        set dead {}
        foreach name [dict keys $above] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            lappend dead $inst $net
        }
        if {![llength $dead]} break
        foreach {inst net} $dead {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "$removed buffers of the gates' tree removed"

    repair_long_clock_wires "to the gate groups"

    # The loads and wires of the new buffers move the arrivals, so each
    # group is measured again against the free registers' mean: an early
    # group gets delay buffers in front of its gate buffer, a late one
    # loses its own delay buffers and then moves up the tree above its
    # first gate's leaf. The last round only measures.
    for {set round 0} {$round < $gate_rounds} {incr round} {
        estimate_placement
        sta::worst_slack_cmd max
        set registers [mean_arrival $free]
        set changed 0
        set worst 0.0
        foreach item $hung {
            lassign $item feed buffer leaf members
            set off [expr {[mean_arrival [group_pins $members]] - $registers}]
            set worst [expr {max($worst, abs($off))}]
            if {abs($off) < $gate_tolerance || $round == $gate_rounds - 1} continue
            set input  [$buffer findITerm A]
            set net    [$input getNet]
            set driver [[$net getFirstOutput] getInst]
            if {$off < 0} {
                set count [expr {max(1, round(-$off / $gate_delay_step))}]
                lassign [pin_centre $input] x y
                for {set i 0} {$i < $count} {incr i} {
                    set delay  [odb::dbInst_create $block [$db findMaster $gate_delay_buffer] "[$buffer getName]_delay_[incr ::gate_delays]"]
                    set output [odb::dbNet_create $block "[$delay getName]_clock"]
                    $output setSigType CLOCK
                    [$delay findITerm A] connect $net
                    [$delay findITerm Y] connect $output
                    $delay setLocation $x $y
                    $delay setPlacementStatus PLACED
                    set net $output
                }
                $input disconnect
                $input connect $net
                set action "$count delay buffers"
            } elseif {[string match "[$buffer getName]_delay_*" [$driver getName]]} {
                set count [expr {max(1, round($off / $gate_delay_step))}]
                for {set i 0} {$i < $count} {incr i} {
                    set driver [[[$input getNet] getFirstOutput] getInst]
                    if {![string match "[$buffer getName]_delay_*" [$driver getName]]} break
                    bypass $driver
                }
                set action "$i delay buffers fewer"
            } else {
                set input  [$feed findITerm A]
                set net    [$input getNet]
                set driver [[$net getFirstOutput] getInst]
                set now [pin_arrival [$driver getName]/Y]
                lassign [tree_net $leaf [expr {$now - $off}] 0 $gate_top_level] better arrival
                if {$better eq $net} continue
                $input disconnect
                $input connect $better
                beside_driver $feed $better
                set action "up to [$better getName]"
            }
            incr changed
            puts [format "round %d: %s %+.1f ps from the free registers' %.1f ps: %s" \
                $round [$buffer getName] $off $registers $action]
        }
        puts [format "round %d: %s gates within %.1f ps of the free registers, %d groups changed" \
            $round $gate_clock $worst $changed]
        if {!$changed} break
    }
}
estimate_placement
sta::worst_slack_cmd max

# A level with gate_balance_buffer keeps its clock gates on the tree
# builder's gate tree, which clocked their registers up to 35 ps before the
# free registers. Each gate whose registers are early by more than
# gate_tolerance gets buffers in front of its clock pin, one for each whole
# gate_delay_step ps, rounded, measured again for gate_rounds rounds.
if {[info exists gate_balance_buffer]} {
    for {set round 0} {$round < $gate_rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set free {}
        foreach inst [$block getInsts] {
            if {![string match {*DF*} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL" && [string match "*_regs" [$net getName]]} {
                lappend free "[$inst getName]/CLK"
            }
        }
        set registers [mean_arrival $free]
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set pins [register_pins [[$inst findITerm GCLK] getNet]]
            if {![llength $pins]} continue
            set off   [expr {$registers - [mean_arrival $pins]}]
            set count [expr {round($off / $gate_delay_step)}]
            if {$off < $gate_tolerance || $count < 1 || $round == $gate_rounds - 1} {
                puts [format "round %d: %s %+.1f ps from the free registers' %.1f ps" $round [$inst getName] [expr {-$off}] $registers]
                continue
            }
            set input [$inst findITerm CLK]
            set net   [$input getNet]
            lassign [pin_centre $input] x y
            for {set i 0} {$i < $count} {incr i} {
                set delay  [odb::dbInst_create $block [$db findMaster $gate_balance_buffer] "[$inst getName]_delay_[incr ::gate_delays]"]
                set output [odb::dbNet_create $block "[$delay getName]_clock"]
                $output setSigType CLOCK
                [$delay findITerm A] connect $net
                [$delay findITerm Y] connect $output
                $delay setLocation $x $y
                $delay setPlacementStatus PLACED
                set net $output
            }
            $input disconnect
            $input connect $net
            incr changed
            puts [format "round %d: %s %+.1f ps from the free registers' %.1f ps: %d delay buffers" \
                $round [$inst getName] [expr {-$off}] $registers $count]
        }
        if {!$changed && $round < $gate_rounds - 1} {
            set round [expr {$gate_rounds - 2}]
        }
    }
}

# Each bank gets a clock buffer of its own beside its clock pin; on a
# register leaf its 25 fF of pin capacitance slowed the leaf's edges beyond
# the clock slew limit. The buffer hangs on the tree net above the register
# leaf nearest to the bank whose arrival is the bank's lead ahead of that
# leaf. Clocked ahead of the registers that feed it, a bank needs fewer
# hold buffers for its 50 ps input hold, and its read data, 218 ps after
# its clock, keeps its hold margin at the registers that take it.
set bank_leaves {}
foreach bank $banks {
    lassign $bank inst names
    set place [centre $inst]
    set best ""
    foreach name $names {
        set other [$block findInst $name]
        set span [distance $place [centre $other]]
        if {$best eq "" || $span < [lindex $best 0]} {
            set best [list $span $other]
        }
    }
    set leaf   [[[lindex $best 1] findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$bank_clock_lead eq ""} {
        # no lead: the net that drives the leaf's buffer, the buffer at the pin
        set net [[[$driver getInst] findITerm A] getNet]
        hang $inst $net $bank_clock_buffer clk 0
        puts "clock of [$inst getName] from [$net getName], beside [$leaf getName]"
        continue
    }
    set target [expr {[pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] - $bank_clock_lead}]
    lassign [tree_net $leaf $target $block_buffer_delay] net arrival
    hang $inst $net $bank_clock_buffer
    lappend leading [list $inst $leaf $target]
    lappend bank_leaves $inst $leaf
    puts [format "clock of %s from %s at %.1f ps, for a target of %.1f ps" [$inst getName] [$net getName] $arrival $target]
}

# A bank's buffer and the wire to it can take more than block_buffer_delay,
# and the wire from an upper tree net to a buffer at the bank's pin slowed
# that net's edges. A level with bank_lead_measured gives each bank a feed
# buffer beside the driver of its net, which drives the wire to the buffer
# at the bank's pin. Each bank is then tried on its leaf's net and the nets
# above it, and keeps the one whose measured arrival is nearest the mean
# arrival of the level's registers less the lead.
proc tree_nets {net} {
    set nets {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend nets $net
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

proc feed_from {inst net} {
    set input [[[ord::get_db_block] findInst "[$inst getName]_clock_feed"] findITerm A]
    $input disconnect
    $input connect $net
    beside_driver [$input getInst] $net
}

if {[info exists leading] && [info exists bank_lead_measured] && $bank_lead_measured} {
    set depth 0
    foreach item $leading {
        set inst   [lindex $item 0]
        set buffer [$block findInst "[$inst getName]_clock_buffer"]
        set net    [[$buffer findITerm A] getNet]
        set feed   [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] "[$inst getName]_clock_feed"]
        set output [odb::dbNet_create $block "[$inst getName]_feed_clock"]
        $output setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $output
        [$feed findITerm A] connect $net
        [$feed findITerm Y] connect $output
        set depth [expr {max($depth, [llength [tree_nets [lindex $item 1]]])}]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [expr {[mean_register_arrival] - $bank_clock_lead}]
    set best {}
    for {set level 0} {$level < $depth} {incr level} {
        foreach item $leading {
            lassign $item inst leaf
            set nets [tree_nets $leaf]
            feed_from $inst [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        foreach item $leading {
            set inst [lindex $item 0]
            set net [[[$block findInst "[$inst getName]_clock_feed"] findITerm A] getNet]
            set arrival [pin_arrival [$inst getName]/clk]
            set off [expr {abs($arrival - $target)}]
            if {![dict exists $best $inst] || $off < [lindex [dict get $best $inst] 0]} {
                dict set best $inst [list $off $net $arrival]
            }
        }
    }
    foreach item $leading {
        set inst [lindex $item 0]
        lassign [dict get $best $inst] off net arrival
        feed_from $inst $net
        puts [format "clock of %s from %s at %.1f ps, for a target of %.1f ps" [$inst getName] [$net getName] $arrival $target]
    }
}

# Below a designed trunk, the banks are clocked stream_buffer_lead ahead of
# the mean of the level's registers on the trunk's clock, with the delay of
# their own clock buffer and its wire as measured: the fixed estimate left
# them 17 ps after that mean (runs/top_clock_trunk.rst). Nets of the tree
# lie 25 to 50 ps apart, so in rounds a late bank first loses its delay
# buffers and then moves up a net, and an early one gets tap delay buffers
# in front of its clock buffer; the last round only measures.
proc trunk_register_mean {} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $::clock_trunk] -edge_triggered -clock_pins] {
        if {![string match {*DF*} [get_property [$pin instance] ref_name]]} continue
        set sum [expr {$sum + [pin_arrival [get_full_name $pin]]}]
        incr count
    }
    return [expr {$sum / $count}]
}
if {[info exists clock_trunk] && [llength $banks]} {
    for {set round 0} {$round < $stream_buffer_rounds} {incr round} {
        estimate_placement
        sta::worst_slack_cmd max
        set target [expr {[trunk_register_mean] - $stream_buffer_lead}]
        set changed 0
        foreach {inst leaf} $bank_leaves {
            set buffer  [$block findInst "[$inst getName]_clock_buffer"]
            set input   [$buffer findITerm A]
            set arrival [pin_arrival [$inst getName]/clk]
            set off     [expr {$arrival - $target}]
            puts [format "round %d: %s at %.1f ps, %+.1f ps from its target of %.1f ps" \
                $round [$inst getName] $arrival $off $target]
            if {$round == $stream_buffer_rounds - 1 || abs($off) < $tap_delay_step / 2.0} continue
            set driver [[[$input getNet] getFirstOutput] getInst]
            if {$off > 0 && [string match "[$inst getName]_clock_delay_*" [$driver getName]]} {
                bypass $driver
            } elseif {$off > 0} {
                if {![string match BUF* [[$driver getMaster] getName]]} continue
                set above [[$driver findITerm A] getNet]
                $input disconnect
                $input connect $above
            } else {
                lassign [pin_centre $input] x y
                set count [expr {max(1, round(-$off / $tap_delay_step))}]
                set net [chain [$input getNet] [lrepeat $count [list $x $y]] $tap_delay_buffer "[$inst getName]_clock_delay"]
                $input disconnect
                $input connect $net
            }
            incr changed
        }
        if {!$changed} break
    }
}

# With bounded clock wires, a block's clock pin counts clock_repeater_delay
# for every clock_max_wire um from a net's driver. The net chosen is the
# one, among the clock net and those above it up to the port's buffer,
# whose arrival with those repeaters best matches the target.
proc block_net {net target place} {
    set best ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set span [expr {[distance $place [pin_centre $driver]] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set repeaters [expr {int($span / $::clock_max_wire)}]
        set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set off [expr {abs($arrival + $::block_buffer_delay + $repeaters * $::clock_repeater_delay - $target)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off $net $arrival]
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [lrange $best 1 2]
}

# Each block joins the tree where its registers, behind the block's own
# insertion delay, are clocked with the level's registers: on the net,
# among those above the register leaf nearest its clock pin, whose arrival
# at SS best matches the registers' mean arrival less that delay.
if {[llength $blocks]} {
    set registers [mean_register_arrival]
    foreach item $blocks {
        lassign $item inst root
        set insertion [block_insertion [[$inst getMaster] getName]]
        set target [expr {$registers - $insertion}]
        set start  [[[nearest_register [pin_centre [$inst findITerm clk]] $root] findITerm CLK] getNet]
        if {[info exists ::clock_max_wire]} {
            lassign [block_net $start $target [pin_centre [$inst findITerm clk]]] net arrival
        } else {
            lassign [tree_net $start $target $block_buffer_delay] net arrival
        }
        hang $inst $net $clock_root_buffer
        puts [format "clock of %s joins %s at %.1f ps, for registers at %.1f ps and %.1f ps inside" \
            [$inst getName] [$net getName] $arrival $registers $insertion]
    }
    repair_long_clock_wires "to the blocks"
    if {[info exists ::clock_max_wire]} {
        estimate_placement
        sta::worst_slack_cmd max
        foreach item $blocks {
            set inst [lindex $item 0]
            puts [format "clock pin of %s at %.1f ps" [$inst getName] [pin_arrival [$inst getName]/clk]]
        }
    }
}
global_connect
report_trunk_clock

# ==========================================================================
# scan order by clock leaf
# ==========================================================================

# The clock port behind a register's clock pin, through buffers and gates.
proc register_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

# The chain stage that follows a net: the input pin on the net, or behind
# buffers or the scan output gate on it, of a flop's SI, a lockup latch, a
# block's scan input or a scan output port. Gives {kind inst entry pin},
# where entry is the pin on the net itself and pin the stage's own input.
proc chain_next {net {entry ""}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $entry $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        set here   [expr {$entry eq "" ? $iterm : $entry}]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $here $iterm]
        } elseif {[string match scan_lockup* [$inst getName]] && $pin eq "D"} {
            lappend found [list latch $inst $here $iterm]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $inst $here $iterm]
        } elseif {[string match BUF* $master] || ([string match scan_out_gate* [$inst getName]] && $pin eq "A")} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[chain_next $output $here]
            }
        }
    }
    return $found
}

# Hold at FF is checked on every scan hop in both modes, and flops placed
# side by side often sit on leaves of different branches of the tree. Each
# run of consecutive flops of one clock in a chain, joined directly, QN to
# SI, is put in the order of its clock leaves: the leaves in the order in
# which the run first passes them, and each leaf's flops in their order in
# the run. The flops of each chain stay the same, no run mixes clocks, and
# the flop that ends a chain keeps its place, since the stitch chose it for
# its reset.
proc reorder_chains {} {
    set block [ord::get_db_block]
    set reordered 0
    set runs 0
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set stages {}
        while 1 {
            set found [chain_next $net]
            if {[llength $found] != 1} {
                error "scan chain $chain: [llength $found] stages follow [$net getName]"
            }
            lassign [lindex $found 0] kind inst entry pin
            lappend stages [lindex $found 0]
            if {$kind eq "port"} break
            switch $kind {
                flop  { set net [[$inst findITerm QN] getNet] }
                latch { set net [[$inst findITerm Q] getNet] }
                block {
                    if {![regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> j]} {
                        error "scan chain $chain enters [$inst getName] at [[$pin getMTerm] getName]"
                    }
                    set net [[$inst findITerm "scan_out\[$j\]"] getNet]
                }
            }
            if {$net eq "NULL"} {
                error "scan chain $chain ends at [$inst getName]"
            }
        }
        # runs of flops of one clock joined directly
        set run {}
        set run_clock ""
        lappend stages {end {} {} {}}
        foreach stage $stages {
            lassign $stage kind inst entry pin
            set clock [expr {$kind eq "flop" ? [register_clock $inst] : ""}]
            set joined [expr {[llength $run] && $kind eq "flop" && $clock eq $run_clock
                && [$entry getInst] eq $inst
                && [$entry getNet] eq [[[lindex $run end 1] findITerm QN] getNet]}]
            if {$clock ne "" && ([llength $run] == 0 || $joined)} {
                lappend run $stage
                set run_clock $clock
                continue
            }
            if {[llength $run] > 2} {
                # A stage entered through a buffer may share that buffer
                # with logic, so the flop that drives it keeps its place,
                # as does the flop before the scan output.
                set ordered $run
                set next    $stage
                if {$kind eq "port" || ([lindex $stage 2] ne "" && [lindex $stage 2] ne [lindex $stage 3])} {
                    set ordered [lrange $run 0 end-1]
                    set next    [lindex $run end]
                }
                incr reordered [reorder_run $ordered $next]
                incr runs
            }
            set run {}
            set run_clock $clock
            if {$clock ne ""} {
                lappend run $stage
            }
        }
    }
    puts "scan order: $reordered flops of $runs runs moved to follow their clock leaves"
}

# One run in leaf order; after is the stage that follows it, whose entry
# pin takes the run's last output.
proc reorder_run {run after} {
    set first [[lindex $run 0 1] findITerm SI]
    set input [$first getNet]
    set leaves {}
    foreach stage $run {
        set inst [lindex $stage 1]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf insts} $leaves {
        lappend order {*}$insts
    }
    set moved 0
    foreach stage $run new $order {
        if {[lindex $stage 1] ne $new} {
            incr moved
        }
    }
    if {!$moved} {
        return 0
    }
    foreach stage $run {
        [[lindex $stage 1] findITerm SI] disconnect
    }
    set net $input
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    lassign $after kind inst entry pin
    if {$kind ne "end"} {
        if {$kind eq "port" && $entry eq ""} {
            $inst disconnect
            $inst connect $net
        } else {
            $entry disconnect
            $entry connect $net
        }
    }
    return $moved
}

if {[info exists scan_reorder] && $scan_reorder} {
    reorder_chains
}

# The tree's buffers go to legal sites.
detailed_placement
check_placement -verbose

estimate_placement
report_clock_skew
report_stage cts
write_db $build/cts.odb

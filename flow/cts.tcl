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
    set vertex [lindex [[get_pins $name] vertices] 0]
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

# A block's own insertion delay at SS, from the longest clock tree path of
# its slow view.
proc block_insertion {master} {
    foreach lib [dict get $::env(MACRO_LIBS) slow] {
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp "cell \\(\"?$master\"?\\)" $text]} continue
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
            return $value
        }
    }
    error "no clock tree path for $master in the slow views"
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
clock_tree_synthesis \
    -root_buf             $clock_root_buffer \
    -buf_list             $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets \
    {*}$clock_tree_options

# Arrivals on the built tree, with the clocks propagated.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# The net, among a clock net and those above it in the tree, whose driver's
# arrival at SS plus a buffer's delay best matches a target. Gives the net
# and that arrival.
proc tree_net {net target delay} {
    set best ""
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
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

# A clock buffer beside a macro's clock pin, driven by a net of the tree.
proc hang {inst net master} {
    global db block
    set pin    [$inst findITerm clk]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "[$inst getName]_clock_buffer"]
    set output [odb::dbNet_create $block "[$inst getName]_clock"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    $pin connect $output
    lassign [pin_centre $pin] x y
    $buffer setLocation $x [expr {max($y - 2000, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
}

# Each bank gets a clock buffer of its own beside its clock pin; on a
# register leaf its 25 fF of pin capacitance slowed the leaf's edges beyond
# the clock slew limit. The buffer hangs on the tree net above the register
# leaf nearest to the bank whose arrival is the bank's lead ahead of that
# leaf. Clocked ahead of the registers that feed it, a bank needs fewer
# hold buffers for its 50 ps input hold, and its read data, 218 ps after
# its clock, keeps its hold margin at the registers that take it.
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
    set target [expr {[pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] - $bank_clock_lead}]
    lassign [tree_net $leaf $target $block_buffer_delay] net arrival
    hang $inst $net $bank_clock_buffer
    puts [format "clock of %s from %s at %.1f ps, for a target of %.1f ps" [$inst getName] [$net getName] $arrival $target]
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
        lassign [tree_net $start $target $block_buffer_delay] net arrival
        hang $inst $net $clock_root_buffer
        puts [format "clock of %s joins %s at %.1f ps, for registers at %.1f ps and %.1f ps inside" \
            [$inst getName] [$net getName] $arrival $registers $insertion]
    }
}
global_connect

# The tree's buffers go to legal sites.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage cts
write_db $build/cts.odb

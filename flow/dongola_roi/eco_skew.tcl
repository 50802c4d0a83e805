# ==========================================================================
# eco_skew.tcl : Dongola-ROI early clock branches slowed by flavour alone,
# the last session of the top's ECO, with no wire changed
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/eco.odb
narrow_rule_widths
set block [ord::get_db_block]
set db    [ord::get_db]

# The ECO's clock changes stand on the routed wires, but larger and LVT
# clock gates also clock their registers earlier. On the fourteenth pass,
# the gate u_packetizer0/g_skid[1].u_gate.u_icg, resized from ICGx2 (RVT)
# to ICGx4 (LVT), clocked its registers from 461.1 ps at SS, and flat
# timing of both levels read 118.9 ps of skew over all sinks against the
# specification's 100 ps, the latest sink a partition register at 579.9 ps
# (runs/top_fourteenth_pass.rst, section 6). The routed wires of the last
# routing are read again (eco_touchup_extract.tcl), and every clock sink
# of the top clocked before eco_skew_target at SS gets the clock cell
# nearest above it, a buffer or gate of the LVT flavour, swapped to RVT,
# whose layout is the same, in rounds; a swap whose loads then see more
# than the ECO's clock slew at SS (flow/dongola_roi/eco_clock_choice.tcl)
# is taken back, and the next round takes the cell above. The target is
# the latest partition register less the skew limit plus eco_skew_margin:
# the partitions' latest sink counts their clock pins' arrival and the
# longest clock tree path of their slow views, 564.0 ps on the fourteenth
# pass, 15.9 ps under flat timing's 579.9 ps, and the margin covers that
# and 4 ps more.
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_touchup.spef
}
source flow/dongola_roi/eco_clock_choice.tcl
set eco_skew_limit_flat 100
set eco_skew_margin     20
set eco_skew_rounds     8

proc flavour_of {master flavour} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
        return NULL
    }
    return [$db findMaster ${base}_ASAP7_75t_$flavour]
}

# the driver of an iterm's net, or ""
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

# the worst slew at SS at the loads of a clock cell
proc load_slew {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]] slew_max])}]
    }
    return $worst
}

# the latest partition register through the slow views, and the top's sinks
set latest 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $tree_macro} continue
    set arrival [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + [block_insertion [$master getName] max]}]
    set latest [expr {max($latest, $arrival)}]
}
set target [expr {$latest - $eco_skew_limit_flat + $eco_skew_margin}]
puts [format "eco: latest partition register %.1f ps at SS through the views, top sinks to start at %.1f ps or later" $latest $target]

proc early_sinks {target} {
    set early {}
    foreach pin [all_registers -clock $::clock_trunk -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::tree_macro} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $target} {
            lappend early [list $inst [lindex [split [get_full_name $pin] /] end] $arrival]
        }
    }
    return $early
}

set tried   [dict create]
set swapped 0
for {set round 0} {$round < $eco_skew_rounds} {incr round} {
    set early [early_sinks $target]
    if {![llength $early]} {
        puts "eco: skew round $round, no top sink before $target ps"
        break
    }
    puts [format "eco: skew round %d, %d top sinks before %.1f ps, the earliest at %.1f ps" $round [llength $early] $target \
        [tcl::mathfunc::min {*}[lmap entry $early {lindex $entry 2}]]]
    set chosen [dict create]
    foreach entry $early {
        lassign $entry inst pin
        set iterm [$inst findITerm $pin]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [clock_driver $iterm]
            if {$driver eq ""} break
            set name   [$driver getName]
            set master [[$driver getMaster] getName]
            if {[string match "${clock_trunk}_trunk_*" $name] || [string match "${clock_trunk}_tap_*" $name]
                || [string match "${clock_trunk}_port_clock_buffer_*" $name]} break
            if {![string match BUF* $master] && ![string match ICG* $master]} break
            if {[string match *_L $master] && ![dict exists $tried $name]} {
                dict set chosen $name $driver
                break
            }
            set iterm [expr {[string match ICG* $master] ? [$driver findITerm CLK] : [$driver findITerm A]}]
        }
    }
    if {![dict size $chosen]} {
        puts "eco: skew round $round, no LVT clock cell left above the early sinks"
        break
    }
    dict for {name driver} $chosen {
        dict set tried $name 1
        $driver swapMaster [flavour_of [$driver getMaster] R]
    }
    set back 0
    dict for {name driver} $chosen {
        if {[load_slew $driver] > $eco_clock_slew} {
            $driver swapMaster [flavour_of [$driver getMaster] L]
            incr back
        }
    }
    incr swapped [expr {[dict size $chosen] - $back}]
    puts "eco: skew round $round, [dict size $chosen] clock cells to RVT, $back of them back to LVT for slew"
}
set left [early_sinks $target]
puts [format "eco: %d clock cells to RVT; %d top sinks left before %.1f ps" $swapped [llength $left] $target]
report_clock_pins_over $eco_clock_slew
report_stage eco_skew

write_db $build/eco.odb

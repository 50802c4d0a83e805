# ==========================================================================
# eco_clock_choice.tcl : Dongola-ROI clock changes that the routed top's ECO
# chooses beside choose_clock_drivers (flow/tree.tcl): chains on long
# clock wires behind wire repeaters, and delay after early clock gates
# ==========================================================================

# ==========================================================================
# clock wire repeaters
# ==========================================================================

# A buffer that global routing's electrical repair put on a clock net (a
# wire repeater, of a cell outside clock_sizes) is passed over by
# choose_clock_drivers. On the release build two of them, on the APB
# clock, left 116.4 ps at SS at a leaf buffer 188 um from wire14223
# (BUFx4f) and 65.4 ps at a register 94 um from wire14225 (BUFx10), 61.2 ps
# at TT against sign-off's 60 ps (runs/release_1.0.rst). Driven by a
# BUFx10 with 25.5 ps at its output, the second wire alone makes most of
# that slew, so a larger driver does not cure it. Each load of such a
# repeater that sees more than eco_clock_slew at SS and lies more than
# eco_repeat_length um away (along x and y) is fed instead through a chain
# of eco_repeat_buffer cells, evenly spaced on the line to it, so that no
# wire of the chain is longer than eco_repeat_length. A wire of 47 um on the
# leaf layers makes about a quarter of the slew of one of 94 um.
set eco_repeat_length 80
set eco_repeat_buffer BUFx8_ASAP7_75t_L

# The loads' names and the chain's lengths are written to FILE after the
# clock drivers: the repeater's name, "repeat", the slew its loads see, the
# buffer cell, then for each far load its instance, pin and buffer count.
proc choose_clock_repeaters {file} {
    global clock_sizes eco_clock_slew eco_repeat_length eco_repeat_buffer
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows  {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [lsearch -exact $clock_sizes $master] >= 0} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![sta::is_clock [get_pins [timing_pin_name $inst Y]]]} continue
        lassign [iterm_centre $output] x0 y0
        set worst 0.0
        set far   {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin  [[$iterm getMTerm] getName]
            set slew [get_property [get_pins [timing_pin_name [$iterm getInst] $pin]] slew_max]
            set worst [expr {max($worst, $slew)}]
            lassign [iterm_centre $iterm] x y
            set length [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
            if {$slew > $eco_clock_slew && $length > $eco_repeat_length} {
                set count [expr {int(ceil($length / $eco_repeat_length)) - 1}]
                lappend far [list [[$iterm getInst] getName] $pin $count]
                puts [format "eco: clock repeater %s (%s): %s/%s %.1f um away sees %.1f ps at SS, %d buffers" \
                    [$inst getName] $master [[$iterm getInst] getName] $pin $length $slew $count]
            }
        }
        if {$worst <= $eco_clock_slew} continue
        if {![llength $far]} {
            puts [format "eco: clock repeater %s (%s) sees %.1f ps and has no load over %s um away" \
                [$inst getName] $master $worst $eco_repeat_length]
            continue
        }
        lappend rows [concat [list [$inst getName] repeat [format %.1f $worst] $eco_repeat_buffer] $far]
    }
    set channel [open $file a]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
    puts "eco: [llength $rows] clock repeaters to give chains"
}


# ==========================================================================
# early gated branches
# ==========================================================================

# The tree builder balances gated branches coarsely. On the release build
# the record gates of u_scheduler/u_banks clocked their 360 registers at
# 428.7 to 455.3 ps at SS, while the partitions' registers reached 550.6 ps:
# 121.9 ps of skew over all sinks against the specification's 100 ps
# (runs/release_1.0.rst). A clock gate whose registers' and macros'
# earliest arrival at SS lies more than eco_skew_limit less
# eco_skew_margin before the latest sink gets, after its output, as many
# tap_delay_buffer cells (tap_delay_step ps each) as bring that earliest
# arrival within it, and no more than keep its latest sink before the
# design's latest less the margin. The partitions' latest sinks are their
# clock pins' arrival plus their slow views' longest clock tree path.
set eco_skew_limit  100
set eco_skew_margin 35

# The clock gate that a clock sink hangs from, through buffers only, or "".
proc sink_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc choose_gate_delays {file} {
    global eco_skew_limit eco_skew_margin tap_delay_buffer tap_delay_step clock_trunk
    set block  [ord::get_db_block]
    set latest 0.0
    set gates  [dict create]
    set ungated {}
    foreach pin [all_registers -clock $clock_trunk -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set name    [get_full_name [$pin instance]]
        set inst    [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
            error "eco: clock sink $name not found in the database"
        }
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $::tree_macro} {
            set arrival [expr {$arrival + [block_insertion [$master getName] max]}]
            set latest  [expr {max($latest, $arrival)}]
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        set gate [sink_gate [$inst findITerm [lindex [split [get_full_name $pin] /] end]]]
        if {$gate eq ""} {
            lappend ungated $arrival
            continue
        }
        set gate [$gate getName]
        if {[dict exists $gates $gate]} {
            lassign [dict get $gates $gate] early late
            dict set gates $gate [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
        } else {
            dict set gates $gate [list $arrival $arrival]
        }
    }
    set target [expr {$latest - $eco_skew_limit + $eco_skew_margin}]
    puts [format "eco: latest clock sink %.1f ps at SS, gated branches to start at %.1f ps or later" $latest $target]
    set rows {}
    dict for {gate span} $gates {
        lassign $span early late
        if {$early >= $target} continue
        set count [expr {int(ceil(($target - $early) / $tap_delay_step))}]
        while {$count > 0 && $late + $count * $tap_delay_step > $latest - $eco_skew_margin} {
            incr count -1
        }
        puts [format "eco: clock gate %s clocks at %.1f to %.1f ps at SS, %d delay buffers" $gate $early $late $count]
        if {$count > 0} {
            lappend rows [list $gate delay [format %.1f $early] $tap_delay_buffer $count]
        }
    }
    set early_ungated [lmap arrival $ungated {expr {$arrival < $target ? $arrival : [continue]}}]
    if {[llength $early_ungated]} {
        puts [format "eco: %d sinks outside clock gates clocked before %.1f ps, from %.1f ps, left as they are" \
            [llength $early_ungated] $target [tcl::mathfunc::min {*}$early_ungated]]
    }
    set channel [open $file a]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
    puts "eco: [llength $rows] clock gates to delay"
}


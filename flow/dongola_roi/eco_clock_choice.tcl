# ==========================================================================
# eco_clock_choice.tcl : Dongola-ROI clock changes that the routed top's ECO
# chooses beside choose_clock_drivers (flow/tree.tcl): larger feeds for
# split clock buffers, chains on long clock wires behind wire repeaters,
# and delay after early clock gates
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
# the feeds of split clock buffers
# ==========================================================================

# A split copy hangs on its buffer's input net, whose driver choose_clock_
# drivers leaves as it is. On the eleventh pass the copy of
# clkbuf_0_u_packetizer1/out_clk (BUFx16f) shared the output of its clock
# gate, an ICGx1, with the buffer, and its input read 89.4 ps at SS against
# the constraints' 70 ps (runs/top_eleventh_pass.rst, section 9). The
# driver of each split buffer's input net therefore takes, from
# clock_sizes or gate_sizes, the smallest size whose drive (the number
# after "x" in the cell's name) is at least its present drive times the
# net's loads after the split over those before, when the buffer's input
# sees more than eco_clock_slew at SS once scaled by that ratio. The
# loads are counted as equal, since the copy's input is the buffer's. A
# driver that the list already resizes keeps the larger of the two sizes;
# the trunk's, the port's and the tap feeds' buffers are left out, as in
# choose_clock_drivers.
proc drive_of {master} {
    if {![regexp {x(\d+)} $master -> drive]} {
        error "eco: no drive in the cell name $master"
    }
    return $drive
}

proc choose_split_feeds {file} {
    global clock_trunk gate_sizes clock_sizes eco_clock_slew
    set block [ord::get_db_block]
    set rows  [lsearch -all -inline -not -exact [split [string trim [read_file $file]] "\n"] ""]
    set index [dict create]
    set position 0
    foreach row $rows {
        dict set index [lindex $row 0] $position
        incr position
    }
    set fed 0
    foreach row $rows {
        lassign $row name action
        if {$action ne "split"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: split clock buffer $name not found"
        }
        set feed [[$inst findITerm A] getNet]
        set slew [get_property [get_pins [timing_pin_name $inst A]] slew_max]
        set driver ""
        set loads 0
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq ""} {
            puts "eco: split clock buffer $name has no driver of its own on [$feed getName], left as it is"
            continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[string match "${clock_trunk}_trunk_*" $source_name] || [string match "${clock_trunk}_port_clock_buffer_*" $source_name]
            || [string match "${clock_trunk}_tap_feed_*" $source_name] || [$source getPlacementStatus] eq "FIRM"} {
            puts [format "eco: split clock buffer %s sees %.1f ps at its input, %d loads to be %d; feed %s is fixed, left as it is" \
                $name $slew $loads [expr {$loads + 1}] $source_name]
            continue
        }
        set master [[$source getMaster] getName]
        if {[regexp {^(ICG[^_]+)_(.*)$} $master -> kind suffix]} {
            set sizes [lmap size $gate_sizes {string cat $size _ $suffix}]
        } else {
            set sizes $clock_sizes
        }
        if {[lsearch -exact $sizes $master] < 0} {
            puts "eco: split clock buffer $name is fed by $source_name ($master), not a clock size, left as it is"
            continue
        }
        if {[dict exists $index $source_name]} {
            set listed [lindex $rows [dict get $index $source_name] 1]
            if {[lsearch -exact $sizes $listed] >= 0} {
                set master $listed
            } elseif {$listed eq "split"} {
                puts "eco: split clock buffer $name is fed by $source_name, itself split, left as it is"
                continue
            }
        }
        set ratio [expr {($loads + 1) / double($loads)}]
        if {$slew * $ratio <= $eco_clock_slew} {
            puts [format "eco: split clock buffer %s sees %.1f ps at its input, %.1f ps scaled by %.2f, feed %s left as it is" \
                $name $slew [expr {$slew * $ratio}] $ratio $source_name]
            continue
        }
        set wanted [expr {[drive_of $master] * $ratio}]
        set chosen [lindex $sizes end]
        foreach size $sizes {
            if {[drive_of $size] >= $wanted} {
                set chosen $size
                break
            }
        }
        if {$chosen eq $master} {
            puts "eco: split clock buffer $name is fed by $source_name, already $master, the largest size"
            continue
        }
        set line [list $source_name $chosen [format %.1f $slew]]
        if {[dict exists $index $source_name]} {
            lset rows [dict get $index $source_name] $line
        } else {
            dict set index $source_name [llength $rows]
            lappend rows $line
        }
        puts [format "eco: split clock buffer %s sees %.1f ps at its input, %d loads to be %d: feed %s to be %s" \
            $name $slew $loads [expr {$loads + 1}] $source_name $chosen]
        incr fed
    }
    set channel [open $file w]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
    puts "eco: $fed feeds of split clock buffers to resize"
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
# delay buffers (tap_delay_buffer, or a clock size as strong as the gate,
# counted at tap_delay_step ps each) as bring that earliest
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
    global eco_skew_limit eco_skew_margin tap_delay_buffer tap_delay_step clock_trunk clock_sizes
    set block  [ord::get_db_block]
    set listed [dict create]
    foreach row [split [string trim [read_file $file]] "\n"] {
        if {[llength $row] >= 2} {
            dict set listed [lindex $row 0] [lindex $row 1]
        }
    }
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
        # The last delay buffer drives the gate's loads in its place, so
        # it is no weaker than the gate, as the list resizes it (review
        # finding 8.2 in doc/design_review.rst): the smallest clock size
        # whose drive is at least the gate's and tap_delay_buffer's.
        set gate_master [[[$block findInst $gate] getMaster] getName]
        if {[dict exists $listed $gate] && [string match ICG* [dict get $listed $gate]]} {
            set gate_master [dict get $listed $gate]
        }
        set drive  [expr {max([drive_of $gate_master], [drive_of $tap_delay_buffer])}]
        set buffer [lindex $clock_sizes end]
        foreach size $clock_sizes {
            if {[drive_of $size] >= $drive} {
                set buffer $size
                break
            }
        }
        puts [format "eco: clock gate %s (%s) clocks at %.1f to %.1f ps at SS, %d delay buffers (%s)" \
            $gate $gate_master $early $late $count $buffer]
        if {$count > 0} {
            lappend rows [list $gate delay [format %.1f $early] $buffer $count]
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


# ==========================================================================
# eco_clock_choice.tcl : Dongola-ROI clock changes that the routed top's ECO
# chooses beside choose_clock_drivers (flow/tree.tcl): chains to far clock
# loads, larger feeds for split clock buffers, and delay after early clock
# gates
# ==========================================================================

# ==========================================================================
# limits
# ==========================================================================

# The routed ECO changes the clock drivers whose loads see more than this at
# SS on the extracted wires (ps): sign-off's 60 ps at TT, since a leaf whose
# wire makes its slew read 0.945 of its SS slew at TT on the seventh pass,
# less 5 ps, since the ECO routes every net again: on the thirteenth pass a
# branch whose gate and buffers it changed from 73.5 ps at SS read 68.7 ps
# at TT after that routing (runs/top_thirteenth_pass.rst, section 7).
set eco_clock_slew      55
# A clock buffer over this at SS is split rather than resized: on the
# seventh pass's ECO, every buffer resized from up to 66.0 ps met 60 ps at
# SS on the routed wires, and the one resized from 68.8 ps read 64.1 ps at
# SS and 61.2 ps at TT, over sign-off's 60 ps (runs/top_eighth_pass.rst).
set eco_clock_split     67

# ==========================================================================
# wire-bound leaves and clock gates
# ==========================================================================

# The top's leaf nets run on M2 to M4, and their routed wires make most of
# their loads' slew: on the fourteenth pass's routed top a BUFx12f whose
# output read 25.2 ps drove 13 registers, 33 to 58 um away, at up to
# 58.8 ps at SS, and on the thirteenth pass such a leaf, resized, still
# missed sign-off at TT (runs/top_thirteenth_pass.rst, section 7). A larger
# driver cures only the part of the slew that the driver makes. A buffer
# that choose_clock_drivers resizes is split instead when its wire makes
# more than eco_wire_share of its worst load's slew (that slew less the
# buffer's output slew), so that each half of its loads gets a shorter
# wire. A clock gate that it resizes takes the LVT flavour of the new
# size, the flavour of the clock buffers, which drives harder with the
# same layout.
set eco_wire_share 0.5

proc prefer_splits {file} {
    global eco_wire_share
    set block [ord::get_db_block]
    set rows  [lsearch -all -inline -not -exact [split [string trim [read_file $file]] "\n"] ""]
    set split 0
    set gates 0
    set out {}
    foreach row $rows {
        lassign $row name action worst
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: clock driver $name not found"
        }
        if {[regexp {^(ICG[^_]+_ASAP7_75t_)R$} $action -> base]} {
            set row [lreplace $row 1 1 ${base}L]
            incr gates
            puts "eco: clock gate $name to be ${base}L"
        } elseif {[string match BUF* $action]} {
            set output [$inst findITerm Y]
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set driven [get_property [get_pins [timing_pin_name $inst Y]] slew_max]
            if {$loads >= 2 && $worst - $driven > $eco_wire_share * $worst} {
                set row [lreplace $row 1 1 split]
                incr split
                puts [format "eco: clock driver %s drives %.1f ps, its loads see %.1f ps at SS: to be split, not %s" \
                    $name $driven $worst $action]
            }
        }
        lappend out $row
    }
    set channel [open $file w]
    foreach row $out {
        puts $channel $row
    }
    close $channel
    puts "eco: $split resizes of wire-bound clock drivers made splits, $gates clock gates to LVT"
}


# ==========================================================================
# far clock loads
# ==========================================================================

# A clock load far from its driver reads its slew from the wire, which a
# larger driver does not cure. On the release build a wire repeater of the
# APB clock left 116.4 ps at SS at a leaf buffer 188 um from it
# (runs/release_1.0.rst), and on the thirteenth pass the copy of a pclk
# leaf buffer, 168 um from its driver (BUFx16f), read 107.5 ps at SS on the
# routed wires after the driver was split (runs/top_thirteenth_pass.rst).
# For every clock driver, buffer or gate, of the tree and its repairs,
# each load that sees more than eco_clock_slew at SS on the extracted wires
# and lies more than eco_repeat_length um away (along x and y) is fed
# instead through a chain of eco_repeat_buffer cells on the line to it,
# evenly spaced, the last beside it, so that no wire of the chain is longer
# than eco_repeat_length; far loads within half that length of the
# farthest share its chain. The trunk's, its taps' and the port's buffers,
# placed by design, are left out.
set eco_repeat_length 70
set eco_repeat_buffer BUFx8_ASAP7_75t_L

# The chains are written to FILE after the clock drivers: the driver's
# name, "repeat", the worst slew of its loads, the buffer cell, then for
# each chain its buffer count and its loads, each an instance and a pin.
proc choose_clock_repeaters {file} {
    global clock_trunk eco_clock_slew eco_repeat_length eco_repeat_buffer
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$eco_repeat_length * $dbu}]
    set rows  {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match "${clock_trunk}_trunk_*" $name] || [string match "${clock_trunk}_tap_*" $name]
            || [string match "${clock_trunk}_port_clock_buffer_*" $name]} continue
        if {[string match ICG* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match BUF* $master]} {
            set output [$inst findITerm Y]
        } else {
            continue
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {![sta::is_clock [get_pins [timing_pin_name $inst [[$output getMTerm] getName]]]]} continue
        lassign [iterm_centre $output] x0 y0
        set worst 0.0
        set far   {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin  [[$iterm getMTerm] getName]
            set slew [get_property [get_pins [timing_pin_name [$iterm getInst] $pin]] slew_max]
            set worst [expr {max($worst, $slew)}]
            lassign [iterm_centre $iterm] x y
            set length [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$slew > $eco_clock_slew && $length > $reach} {
                lappend far [list $x $y $length $slew [[$iterm getInst] getName] $pin]
            }
        }
        if {![llength $far]} continue
        set far    [lsort -real -decreasing -index 2 $far]
        set chains {}
        while {[llength $far]} {
            lassign [lindex $far 0] seed_x seed_y
            set group {}
            set rest  {}
            foreach load $far {
                lassign $load x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 0]
                incr sum_y [lindex $load 1]
            }
            set x1 [expr {$sum_x / [llength $group]}]
            set y1 [expr {$sum_y / [llength $group]}]
            set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($reach))))}]
            set chain [list $count]
            foreach load $group {
                lassign $load x y length slew load_name pin
                lappend chain [list $load_name $pin]
                puts [format "eco: clock driver %s (%s): %s/%s %.1f um away sees %.1f ps at SS, chain of %d" \
                    $name $master $load_name $pin [expr {$length / double($dbu)}] $slew $count]
            }
            lappend chains $chain
        }
        lappend rows [concat [list $name repeat [format %.1f $worst] $eco_repeat_buffer] $chains]
    }
    set channel [open $file a]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
    puts "eco: [llength $rows] clock drivers to give chains to far loads"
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
        if {[llength $row] >= 2 && [string match ICG* [lindex $row 1]]} {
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



# ==========================================================================
# clock pins over a slew
# ==========================================================================

# Every clock pin that a net drives, with its slew at SS on the session's
# parasitics over LIMIT: the count, and the worst COUNT of them by name.
proc report_clock_pins_over {limit {count 20}} {
    set over {}
    set pins 0
    foreach inst [sta::network_leaf_instances] {
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![sta::is_clock $pin] || [$pin net] eq "NULL" || [$pin is_driver]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} continue
            incr pins
            if {$slew > $limit} {
                lappend over [list [get_full_name $pin] $slew]
            }
        }
        $iterator finish
    }
    set over [lsort -real -decreasing -index 1 $over]
    puts [format "clock pins: %d of %d over %.1f ps at SS" [llength $over] $pins $limit]
    foreach entry [lrange $over 0 [expr {$count - 1}]] {
        puts [format "clock pin over %.1f ps: %s %.1f ps" $limit {*}$entry]
    }
}

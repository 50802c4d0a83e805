# ==========================================================================
# tree.tcl : settings and repairs of the stages on the built tree
# ==========================================================================

source flow/$design/tree_settings.tcl

# Hold repair. The platform's list bars the HB delay cells, which the
# other repairs should not use; hold repair may, since one of them does
# the work of several buffers.
proc repair_hold {} {
    global hold_margin hold_buffer_percent
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $delay_cells
}

# A stage on the built tree. Nets of high fanout, such as the read
# selects that fan out to every bank's data, are split by repair.
proc open_tree_stage {checkpoint} {
    global max_fanout
    open_stage $checkpoint 1
    set_max_fanout $max_fanout [current_design]
    if {[info exists ::clock_trunk]} {
        fix_trunk
    }
}

# A designed trunk's buffers and its taps' buffers stay where the tree stage
# legalized them. Moved by the repairs' legalization, the taps' delay
# buffers left the trunk's line and the west partition pins read 22 to
# 34 ps after the east ones at global routing (runs/top_clock_trunk.rst).
proc fix_trunk {} {
    set clock $::clock_trunk
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match "${clock}_trunk_*" $name] || [string match "${clock}_tap_*" $name]
            || [string match "${clock}_port_clock_buffer_*" $name]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "trunk and tap buffers fixed in place: $fixed"
}

# Slew, capacitance and fanout repair. The scan enable and test mode trees
# switch only in test, where the functional constraints hold them
# constant, so they are repaired with both free. The margin leaves room for
# the extracted wires.
proc repair_electrical {} {
    global slew_margin
    set held {}
    foreach port {scan_en test_mode} {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
        if {$value ne "X"} {
            unset_case_analysis [get_ports $port]
            lappend held $port $value
        }
    }
    repair_design -slew_margin $slew_margin
    foreach {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
}

# A block's own insertion delay at SS, from the longest (or shortest)
# clock tree path of its slow view.
proc block_insertion {master {type max}} {
    foreach lib [dict get $::env(MACRO_LIBS) slow] {
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp "cell \\(\"?$master\"?\\)" $text]} continue
        set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {[regexp $pattern $text -> value]} {
            return $value
        }
    }
    error "no clock tree path for $master in the slow views"
}

# A designed trunk's figures at SS: the partitions' clock pins, the top's
# registers and stream buffers, the partitions' registers from their slow
# views' clock-tree paths, and the clock pins over the clock-path limit.
proc report_trunk_clock {} {
    if {![info exists ::clock_trunk]} return
    set flat {}
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || $master eq $::tree_macro} continue
        set pin     [get_pins [$inst getName]/clk]
        set arrival [get_property $pin arrival_max_rise]
        set low     [expr {$arrival + [block_insertion $master min]}]
        set high    [expr {$arrival + [block_insertion $master max]}]
        puts [format "clock: %s pin %.1f ps, slew %.1f ps, registers %.1f to %.1f ps" \
            [$inst getName] $arrival [get_property $pin slew_max] $low $high]
        lappend flat $low $high
        lappend partitions [$inst getName]
    }
    set top    {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $::clock_trunk] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        if {$name in $partitions} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [$pin instance] ref_name] eq $::tree_macro} {
            lappend macros $arrival
        } else {
            lappend top $arrival
        }
        lappend flat $arrival
    }
    set sum 0.0
    foreach arrival $top {
        set sum [expr {$sum + $arrival}]
    }
    puts [format "clock: %d top registers %.1f to %.1f ps, mean %.1f ps; stream buffers %s ps" \
        [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [expr {$sum / [llength $top]}] \
        [join [lmap arrival $macros {format %.1f $arrival}] " "]]
    set low  [tcl::mathfunc::min {*}$flat]
    set high [tcl::mathfunc::max {*}$flat]
    puts [format "clock: all sinks %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]

    # the layers of the trunk's routing guides, once routed
    set lengths {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne $::trunk_rule} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    if {[dict size $lengths]} {
        puts "clock: trunk guides by layer, um: $lengths"
    }

    # clock pins against the constraints' clock-path limit
    if {![regexp -line {^set_max_transition\s+(\S+)\s+-clock_path} [read_file $::env(SDC)] -> limit]} {
        error "no clock-path transition limit in $::env(SDC)"
    }
    set over  0
    set worst {0.0 ""}
    foreach inst [sta::network_leaf_instances] {
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![sta::is_clock $pin] || [$pin net] eq "NULL" || [$pin is_driver]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} continue
            if {$slew > $limit} {
                incr over
            }
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
        $pins finish
    }
    puts [format "clock: %d clock pins over %s ps, worst %.1f ps at %s" $over $limit {*}$worst]
}

# Sign-off holds clock pins to 60 ps at TT. The tree is built to the
# constraints' 70 ps at SS, but on a leaf whose slew its wire makes, the
# slew hardly changes with the corner: on the seventh pass one leaf of
# u_issue/g_stream[0].u_sequencer read 68.8 ps at SS and 65.0 ps at TT
# (sign-off's extraction). Each clock driver whose loads see more than
# eco_clock_slew at SS on the extracted wires takes the next size of
# clock_sizes or gate_sizes. A buffer of the largest size, or a tap that
# stays in place, or a buffer over eco_clock_split, gives the half of its
# loads away from it to a copy of itself (flow/dongola_roi/eco_clock.tcl).
# The trunk's and the port's buffers and the taps' feeds keep their size.
# The choice is written to FILE, one line a driver: its name, its new
# master or "split", and the slew that its loads see.
proc choose_clock_drivers {file} {
    global clock_trunk gate_sizes clock_sizes eco_clock_slew eco_clock_split
    set block [ord::get_db_block]
    set resized_clocks {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match "${clock_trunk}_trunk_*" $name] || [string match "${clock_trunk}_port_clock_buffer_*" $name]
            || [string match "${clock_trunk}_tap_feed_*" $name]} continue
        if {[regexp {^(ICG[^_]+)_(.*)$} $master -> kind suffix]} {
            set output GCLK
            set sizes  [lmap size $gate_sizes {string cat $size _ $suffix}]
        } else {
            set output Y
            set sizes  $clock_sizes
        }
        set size [lsearch -exact $sizes $master]
        if {$size < 0} continue
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL" || ![sta::is_clock [get_pins [timing_pin_name $inst $output]]]} continue
        set worst 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]] slew_max]
            set worst [expr {max($worst, $slew)}]
            incr loads
        }
        if {$worst <= $eco_clock_slew} continue
        # A buffer with two loads or more, whose next size is the largest,
        # is split rather than resized above eco_clock_split, since that
        # last step took a leaf from 68.8 only to 64.1 ps at SS.
        set resize [expr {$size < [llength $sizes] - 1 && [$inst getPlacementStatus] ne "FIRM"}]
        set split  [expr {$output eq "Y" && $loads >= 2}]
        if {$split && $worst > $eco_clock_split && $size >= [llength $sizes] - 2} {
            set resize 0
        }
        if {$resize} {
            lappend resized_clocks [list $name [lindex $sizes [expr {$size + 1}]] [format %.1f $worst]]
        } elseif {$split} {
            lappend resized_clocks [list $name split [format %.1f $worst]]
        } else {
            puts [format "eco: clock driver %s (%s) sees %.1f ps and is neither resized nor split" $name $master $worst]
        }
    }
    set channel [open $file w]
    foreach row $resized_clocks {
        lassign $row name master worst
        puts "eco: clock driver $name sees $worst ps at SS, to be $master"
        puts $channel [list $name $master $worst]
    }
    close $channel
    puts "eco: [llength $resized_clocks] clock drivers to resize or split"
}

# Hold at the partitions' inputs with partition_hold_margin more clock
# uncertainty than the constraints give (flow/dongola_roi/tree_settings.tcl).
# The uncertainty is set on the partitions' clock pins, where their input
# checks are clocked; OpenSTA takes a pin's uncertainty in place of the
# clock's there, for setup as well, so the pins get the constraints' setup
# uncertainty too. The top's registers and macros keep the constraints'.
proc partition_hold_uncertainty {} {
    global partition_hold_margin
    if {![info exists partition_hold_margin]} return
    set channel [open $::env(SDC)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $text -> uncertainty]
        || ![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $text -> setup_uncertainty]} {
        error "partition hold margin: the constraints set no setup or hold uncertainty"
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $::tree_macro && [$inst findITerm clk] ne "NULL"} {
            lappend pins [timing_pin_name $inst clk]
        }
    }
    if {![llength $pins]} {
        error "partition hold margin: no partition clock pin"
    }
    set_clock_uncertainty -setup $setup_uncertainty [get_pins $pins]
    set_clock_uncertainty -hold [expr {$uncertainty + $partition_hold_margin}] [get_pins $pins]
    puts [format "hold uncertainty %.1f ps at %d partition clock pins" [expr {$uncertainty + $partition_hold_margin}] [llength $pins]]
}

# Hold at the registers that the inputs reach, with input_hold_margin more
# clock uncertainty than the constraints give (flow/dongola_roi/
# tree_settings.tcl). An input's delay counts from a reference register
# that the constraints choose in each session by its arrival, and sign-off,
# on its own parasitics, can choose another. The uncertainty is set on the
# clock pins of those registers, with the constraints' setup uncertainty.
proc input_hold_uncertainty {} {
    global input_hold_margin input_hold_skip
    if {![info exists input_hold_margin]} return
    set channel [open $::env(SDC)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $text -> uncertainty]
        || ![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $text -> setup_uncertainty]} {
        error "input hold margin: the constraints set no setup or hold uncertainty"
    }
    # The registers and clock gates behind each input, through buffers and
    # logic, found on the netlist; a partition or macro ends the search.
    set block [ord::get_db_block]
    set nets {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {[lsearch -exact $input_hold_skip $name] >= 0} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set clocks {}
    set seen   [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
            dict set seen [$inst getName] 1
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set clocks [timing_pin_name $inst CLK] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {![dict size $clocks]} {
        error "input hold margin: no register behind an input"
    }
    set_clock_uncertainty -setup $setup_uncertainty [get_pins [dict keys $clocks]]
    set_clock_uncertainty -hold [expr {$uncertainty + $input_hold_margin}] [get_pins [dict keys $clocks]]
    puts [format "hold uncertainty %.1f ps at %d clock pins of registers behind the inputs" \
        [expr {$uncertainty + $input_hold_margin}] [dict size $clocks]]
}

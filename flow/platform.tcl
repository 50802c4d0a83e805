# ==========================================================================
# platform.tcl : ASAP7 views, corners and checks for OpenROAD stages
# ==========================================================================

set design    $::env(DESIGN)
set build     $::env(BUILD)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $::env(LIB_DIR)

set_thread_count $::env(THREADS)
source flow/$design/settings.tcl

# The kit's Liberty files describe some timing groups from output ports
# (STA-1212), and its SIMPLE RVT FF file has arcs that the slow one lacks
# (STA-1111). Both are known faults of the kit's views.
suppress_message STA 1212
suppress_message STA 1111

# Cells kept out of every repair: the platform's own list, and DFFHQx4,
# which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ==========================================================================
# views
# ==========================================================================

proc read_technology {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Sessions load the slow corner for setup and the fast one for hold. A view
# of one corner is written in a session of its own. A macro with a single
# typical view serves every corner.
proc read_libraries {{corners {slow fast}}} {
    global lib_dir
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get {slow SS typical TT fast FF} $corner]
        foreach vt $::env(FLOW_VT) {
            foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit_corner}_*.lib] {
                read_liberty -corner $corner $lib
            }
        }
        foreach lib [dict get $::env(MACRO_LIBS) $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform's layer resistance and capacitance, with the clock estimated
# on M5 rather than the platform's average of 51 ohm per um, or on a level's
# own clock_leaf_layer.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    if {[info exists ::clock_leaf_layer]} {
        set_wire_rc -clock -layer $::clock_leaf_layer
    } else {
        set_wire_rc -clock -layer M5
    }
}

# Global routing keeps the clock layer range (M5 up) only for clock nets
# that reach no register or latch: the leaf nets go on M2 to M4 like
# signals. A level with a designed trunk therefore estimates its clock wires
# on clock_leaf_layer, and gives every other clock net, the trunk's among
# them, a pi model and Elmore delays of its own, on a spanning tree of its
# pins, from the layers that global routing gives it: M6 along the band, M5
# for the legs up and down. Each pin adds its via stack from M1 to M6. The
# wire keeps each layer's resistance at its default width: the kit's
# extraction rules hold one width a layer, and a wire of twice the width
# extracted to the same 11.9 ohm per um on M6 (runs/top_clock_trunk.rst).
set trunk_layers  {horizontal M6 vertical M5}
set trunk_vias    {V1 V2 V3 V4 V5}
set leaf_patterns {DFF* SDF* DHL* DLL*}

proc estimate_placement {} {
    estimate_parasitics -placement
    if {[info exists ::trunk_rule]} {
        annotate_trunk
    }
}

# A clock net that global routing keeps on the clock layers: no register or
# latch among its loads.
proc upper_clock_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        foreach pattern $::leaf_patterns {
            if {[string match $pattern $master]} {
                return 0
            }
        }
    }
    return 1
}

proc annotate_trunk {} {
    global trunk_layers trunk_vias
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    # kohm and fF per um, and kohm a cut, as the platform sets them
    set text [read_file $::platform/setRC.tcl]
    foreach {direction name} $trunk_layers {
        if {![regexp -line "^set_layer_rc -layer $name -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
            error "no resistance and capacitance of $name in the platform's setRC.tcl"
        }
        set resistance($direction)  [expr {double($r)}]
        set capacitance($direction) [expr {double($c)}]
    }
    set stack 0.0
    foreach via $trunk_vias {
        if {![regexp -line "^set_layer_rc -via $via -resistance (\\S+)" $text -> r]} {
            error "no resistance of $via in the platform's setRC.tcl"
        }
        set stack [expr {$stack + $r}]
    }
    set count  0
    set models {}
    foreach net [$block getNets] {
        if {![upper_clock_net $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_name [timing_pin_name [$driver getInst] [[$driver getMTerm] getName]]
        # places on the wire: the driver's, then each load's with its pin
        # capacitance
        set nodes [list [concat [iterm_centre $driver] 0.0 ""]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set pin [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
            set pin_cap [expr {$pin eq "" ? 0.0 : [get_property $pin capacitance]}]
            lappend nodes [concat [iterm_centre $iterm] $pin_cap \
                [list [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]]]
        }
        set places [llength $nodes]
        if {$places < 2} continue

        # A spanning tree of least Manhattan length joins each place to the
        # nearest place already joined: a line along the trunk, or a tee at
        # a branch. Each edge gets its resistance and wire capacitance.
        set joined {0}
        set parent(0) -1
        set children(0) {}
        while {[llength $joined] < $places} {
            set best ""
            for {set i 1} {$i < $places} {incr i} {
                if {$i in $joined} continue
                lassign [lindex $nodes $i] x y
                foreach j $joined {
                    lassign [lindex $nodes $j] px py
                    set span [expr {abs($x - $px) + abs($y - $py)}]
                    if {$best eq "" || $span < [lindex $best 0]} {
                        set best [list $span $i $j]
                    }
                }
            }
            lassign $best span i j
            lassign [lindex $nodes $i] x y
            lassign [lindex $nodes $j] px py
            set dx [expr {abs($x - $px) / double($units)}]
            set dy [expr {abs($y - $py) / double($units)}]
            set edge_r($i) [expr {$dx * $resistance(horizontal) + $dy * $resistance(vertical)}]
            set edge_c($i) [expr {$dx * $capacitance(horizontal) + $dy * $capacitance(vertical)}]
            set parent($i) $j
            set children($i) {}
            lappend children($j) $i
            lappend joined $i
        }

        # Each pin hangs from its place on the wire through its via stack:
        # the driver's pin above the wire's root, each load's below its
        # place. Node p is the driver's pin, node i+places the pin of load i.
        set p [expr {2 * $places}]
        set order [list $p]
        set children($p) {0}
        set parent(0) $p
        set edge_r(0) $stack
        set edge_c(0) 0.0
        set pin_c($p) 0.0
        set pin_c(0)  0.0
        foreach i [lrange $joined 1 end] {
            set pin_node [expr {$i + $places}]
            set parent($pin_node) $i
            set children($pin_node) {}
            lappend children($i) $pin_node
            set edge_r($pin_node) $stack
            set edge_c($pin_node) 0.0
            set pin_c($pin_node) [lindex $nodes $i 2]
            set pin_c($i) 0.0
        }
        foreach i $joined {
            lappend order $i
        }
        foreach i [lrange $joined 1 end] {
            lappend order [expr {$i + $places}]
        }

        # node capacitance, each edge's wire halved at its ends, loads
        # after their parents in the order
        foreach i $order {
            set wire($i) [expr {$i != $p ? $edge_c($i) / 2.0 : 0.0}]
            foreach j $children($i) {
                set wire($i) [expr {$wire($i) + $edge_c($j) / 2.0}]
            }
            set total($i) [expr {$wire($i) + $pin_c($i)}]
        }
        # downstream capacitance and driving-point moments, from the leaves up
        foreach i [lreverse $order] {
            set down($i) $total($i)
            set y1 $total($i)
            set y2 0.0
            set y3 0.0
            foreach j $children($i) {
                set down($i) [expr {$down($i) + $down($j)}]
                lassign $moments($j) a b c
                set r $edge_r($j)
                set y1 [expr {$y1 + $a}]
                set y2 [expr {$y2 + $b - $r * $a * $a}]
                set y3 [expr {$y3 + $c - 2 * $r * $a * $b + $r * $r * $a * $a * $a}]
            }
            set moments($i) [list $y1 $y2 $y3]
        }
        lassign $moments($p) y1 y2 y3
        if {$y2 == 0.0 || $y3 == 0.0} continue
        set far  [expr {$y2 * $y2 / $y3}]
        set near [expr {$y1 - $far}]
        set rpi  [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}]
        lappend models [list sta::set_pi_model $driver_name [expr {max($near, 1e-6)}] [expr {max($rpi, 1e-6)}] [expr {max($far, 1e-6)}]]

        # Elmore delay to each load's pin
        set elmore($p) 0.0
        foreach i [lrange $order 1 end] {
            set elmore($i) [expr {$elmore($parent($i)) + $edge_r($i) * $down($i)}]
        }
        foreach i [lrange $joined 1 end] {
            lappend models [list sta::set_elmore $driver_name [lindex $nodes $i 3] \
                [expr {max($elmore([expr {$i + $places}]), 1e-6)}]]
        }
        foreach name {parent children edge_r edge_c pin_c wire total down moments elmore} {
            array unset $name
        }
        incr count
    }

    # The models go to every scene; a pi model replaces the net's Elmore
    # delays, so they follow it.
    set scene [sta::cmd_scene]
    foreach other [sta::scenes] {
        sta::set_cmd_scene $other
        foreach model $models {
            {*}$model
        }
    }
    sta::set_cmd_scene $scene
    return $count
}

# The timer's name of an instance's pin. The tree builder names some
# buffers after their nets, with a slash that the timer reads as hierarchy
# unless escaped.
proc timing_pin_name {inst pin} {
    set name [$inst getName]
    foreach candidate [list $name [string map {/ \\/ [ \\[ ] \\]} $name]] {
        if {[llength [get_pins -quiet "$candidate/$pin"]]} {
            return "$candidate/$pin"
        }
    }
    error "no timing pin for $name/$pin"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Settings of a linked design: repair cells, parasitics and constraints.
# Once the tree is built, the constraints are read with clocks propagated,
# so that port delays count from the registers' mean clock arrival.
proc setup_design {{tree 0}} {
    global dont_use_cells
    set_dont_use $dont_use_cells
    set_parasitics
    if {$tree} {
        set ::clock_tree_built 1
        estimate_placement
    }
    read_constraints $::env(SDC)
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
}

proc open_stage {checkpoint {tree 0}} {
    global min_routing_layer max_routing_layer min_clock_layer
    read_libraries
    read_db $checkpoint
    setup_design $tree
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# ==========================================================================
# checks that stop a stage
# ==========================================================================

# A constraint that matches nothing is an error.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -inline -line {^.*STA-\d+\].*not found.*$} $messages]
    if {[llength $unmatched]} {
        error "constraints match nothing: [join $unmatched {; }]"
    }
}

# Every endpoint is constrained and every register is clocked. OpenSTA's
# check leaves out ports that have no delay at all, so each port must also
# have a timed path, unless it is a clock or held by case analysis.
proc check_constrained {} {
    tee -variable messages { check_setup -unconstrained_endpoints -no_clock -loops }
    if {[regexp -line {^Warning: .*$} $messages found]} {
        error "constraints incomplete: $found"
    }

    global build
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    set file $build/reports/ports.txt
    file mkdir $build/reports
    report_checks -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -format end > $file
    set timed {}
    foreach line [split [read_file $file] "\n"] {
        dict set timed [lindex $line 0] 1
    }
    set untimed {}
    foreach port [all_outputs] {
        if {![dict exists $timed [get_full_name $port]]} {
            lappend untimed [get_full_name $port]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $sources} continue
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
        report_checks -from $port -format end -group_path_count 1 > $file
        if {[string match "*No paths found*" [read_file $file]]} {
            lappend untimed $name
        }
    }

    # A port that reaches nothing, or that a tie cell drives, has no path to
    # time at all.
    set untimed [lmap name $untimed {
        set port [get_ports $name]
        if {$port in [all_inputs]} {
            report_checks -from $port -unconstrained -format end -group_path_count 1 > $file
        } else {
            report_checks -to $port -unconstrained -format end -group_path_count 1 > $file
        }
        expr {[string match "*No paths found*" [read_file $file]] ? [continue] : $name}
    }]
    if {[llength $untimed]} {
        error "[llength $untimed] ports untimed, first [lrange $untimed 0 4]"
    }
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Each supply pin of each instance is on its supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
}

# Each macro is fixed, in the core, on the manufacturing grid, in a legal
# orientation, and clear of the other macros' halos.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            error "macro $name is turned to [$inst getOrient]"
        }
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set outline $bounds
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
        foreach {other other_bounds other_outline} $boxes {
            if {[overlap $bounds $other_outline] || [overlap $other_bounds $outline]} {
                error "macro $name overlaps $other or its halo"
            }
        }
        lappend boxes $name $bounds $outline
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ==========================================================================
# reports
# ==========================================================================

# Area of the cells and macros over the core, taps left out.
proc utilization {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    return [expr {$area / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]
}

# The deck forbids a wire width that is an even multiple of the layer's
# minimum width (M6.W.3, M7.W.3, on wrong-way segments): the top's trunk
# rule of twice the width broke it on the seventh pass. Such a width of a
# non-default rule becomes one and a half times the minimum; the wires keep
# their centre lines, so their spacing only grows.
proc narrow_rule_widths {} {
    set block [ord::get_db_block]
    foreach rule [$block getNonDefaultRules] {
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getRoutingLevel] == 0} continue
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set minimum [$layer getWidth]
            set width   [$layer_rule getWidth]
            if {$width > $minimum && $width % (2 * $minimum) == 0} {
                set narrower [expr {$minimum * 3 / 2}]
                $layer_rule setWidth $narrower
                puts "rule [$rule getName] on [$layer getName] from $width to $narrower dbu wide"
            }
        }
    }
}

proc report_stage {stage} {
    global build
    file mkdir $build/reports
    set file $build/reports/$stage.rpt
    close [open $file w]
    foreach command {
        {report_design_area}
        {report_worst_slack -max}
        {report_worst_slack -min}
        {report_tns -max}
        {report_checks -path_delay max -group_path_count 10 -format end}
        {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
        {report_checks -path_delay min -group_path_count 10 -format end}
        {report_checks -path_delay min -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    } {
        tee -file $file -append $command
    }
}

# ==========================================================================
# eco_flavour.tcl : Dongola-ROI last repairs after the ECO's routing, by
# threshold flavour alone, with no wire changed
# ==========================================================================

# eco_flavour_shift.tcl runs this script first in the shift mode, for hold
# alone; the functional run follows it.
if {![info exists flavour_mode]} {
    set flavour_mode func
}
set stage [expr {$flavour_mode eq "func" ? "eco_flavour" : "eco_flavour_$flavour_mode"}]

source flow/platform.tcl
source flow/tree.tcl
if {![file exists $build/eco_routed.odb] || $flavour_mode ne "func"} {
    file copy -force $build/eco.odb $build/eco_routed.odb
}
open_tree_stage $build/eco.odb
narrow_rule_widths
set block [ord::get_db_block]
set db    [ord::get_db]

# Routing every net again moves each path's wires: on the seventh pass the
# ECO's routing left setup at -22.9 ps on one endpoint and hold at -3.7 ps
# on another (runs/top_eighth_pass.rst). A repair that adds or moves cells
# must route again, and routed only where it touched, the top stopped with
# DRT-1231 on pins of untouched nets in each of four runs. The last misses
# are therefore repaired by swapping cells between the kit's LVT and RVT
# flavours, whose layouts differ only in their implant layers: no wire
# changes, and the database needs only a new GDS.
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_touchup.spef
}
# The hold rounds below repair the partitions' inputs to the hold margin of
# the ECO's repair (flow/tree.tcl), also where a setup swap took it away.
partition_hold_uncertainty
source flow/dongola_roi/eco_margins.tcl
if {$flavour_mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    input_hold_uncertainty
    scan_enable_hold_margin
} else {
    input_setup_margin
}
report_stage ${stage}_before

# The same cell in the other flavour, or NULL.
proc flavour_of {master flavour} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
        return NULL
    }
    return [$db findMaster ${base}_ASAP7_75t_$flavour]
}

# Data cells of a path, from its launch to its endpoint: no register or
# clock cell, and no partition.
proc path_cells {path} {
    global block
    set cells {}
    foreach pin [get_property $path points] {
        set pin [get_property $pin pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [string match *DFF* $name] || [string match SDF* $name]
            || [string match ICG* $name] || [string match DLL* $name]} continue
        if {[sta::is_clock $pin]} continue
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

set margin_setup $setup_margin
set margin_hold  $hold_margin

# Clock gates: the first run gives each RVT clock gate whose loads see more
# than the ECO's clock slew at SS on the routed wires (flow/dongola_roi/
# eco_clock_choice.tcl) its LVT flavour, the flavour of the clock buffers,
# which drives harder with the same layout. On the thirteenth pass the
# loads of one RVT gate, resized by the ECO, still missed sign-off's clock
# slew after its routing (runs/top_thirteenth_pass.rst, section 7). The
# setup and hold rounds below then see the gates' new delays.
source flow/dongola_roi/eco_clock_choice.tcl
if {$flavour_mode eq "shift"} {
    report_clock_pins_over $eco_clock_slew
    set swapped_gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG*_R [$master getName]]} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        set worst 0.0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [timing_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst <= $eco_clock_slew} continue
        set faster [flavour_of $master L]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swapped_gates
        puts [format "eco: clock gate %s (%s) drives %.1f ps at SS: to %s" [$inst getName] [$master getName] $worst [$faster getName]]
    }
    puts "eco: $swapped_gates clock gates to LVT"
}

# Setup: every RVT data cell on a failing path becomes LVT. The paths'
# cells are collected before any swap, since a swap changes the timing.
set swapped_setup 0
for {set round 0} {$round < 5} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin_setup -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    set cells {}
    foreach path $paths {
        lappend cells {*}[path_cells $path]
    }
    set changed 0
    foreach inst [lsort -unique $cells] {
        if {![string match *_R [[$inst getMaster] getName]]} continue
        set faster [flavour_of [$inst getMaster] L]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr changed
    }
    incr swapped_setup $changed
    puts "eco: setup round $round, [llength $paths] endpoints under $margin_setup ps, $changed cells to LVT"
    if {!$changed} break
}

# Whether a pin on a cell's output nets reads more than the slew limit at
# SS on the extracted wires. A swap to RVT weakens the cell's drive, and
# no session after this one routes or checks its wires again.
proc drives_over {inst limit} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set slew [get_property [get_pins [timing_pin_name [$load getInst] [[$load getMTerm] getName]]] slew_max]
            if {[string is double -strict $slew] && $slew > $limit} {
                return 1
            }
        }
    }
    return 0
}
source flow/dongola_roi/eco_route_electrical.tcl
set slew_limit [route_slew_limit]

# Hold: LVT data cells on a failing path become RVT, one at a time from the
# endpoint back and then the launching register, until the endpoint meets
# hold, as long as setup keeps its margin, or the worst setup slack before,
# if that is less, and no pin on the cell's outputs goes over the slew
# limit.
set setup_floor [expr {min($margin_setup, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set swapped_hold 0
for {set round 0} {$round < 5} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    set work {}
    foreach path $paths {
        # the path's data cells from the endpoint back, then its launching
        # register, whose slower clock-to-output serves where no data cell
        # of LVT remains
        set cells [lreverse [path_cells $path]]
        set start [get_property $path startpoint]
        if {![$start is_top_level_port]} {
            set launch [sta::sta_to_db_inst [$start instance]]
            if {$launch ne "NULL" && $launch ne "" && ![[$launch getMaster] isBlock]} {
                lappend cells $launch
            }
        }
        lappend work [get_full_name [get_property $path endpoint]] $cells
    }
    set changed 0
    foreach {endpoint cells} $work {
        foreach inst $cells {
            if {[get_property [get_pins $endpoint] slack_min] >= 0} break
            if {![string match *_L [[$inst getMaster] getName]]} continue
            set slower [flavour_of [$inst getMaster] R]
            if {$slower eq "NULL"} continue
            set faster [$inst getMaster]
            $inst swapMaster $slower
            if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor
                || [drives_over $inst $slew_limit]} {
                $inst swapMaster $faster
                continue
            }
            incr changed
        }
    }
    incr swapped_hold $changed
    puts "eco: hold round $round, [llength $paths] endpoints under 0 ps, $changed cells to RVT"
    if {!$changed} break
}
puts "eco: $swapped_setup cells to LVT for setup, $swapped_hold to RVT for hold"
report_stage ${stage}_after
# The clock pins over the ECO's clock slew on the routed wires.
report_clock_pins_over $eco_clock_slew

write_db $build/eco.odb

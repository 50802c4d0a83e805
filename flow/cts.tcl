# ==========================================================================
# cts.tcl : clock trees, with the banks on the register tree
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_stage $build/detail_place.odb

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

repair_clock_inverters
clock_tree_synthesis \
    -root_buf             $clock_root_buffer \
    -buf_list             $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# Each bank joins the leaf of the nearest of its registers. Its 50 ps of
# input hold is then met by delay cells in the hold repair.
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
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    [$inst findITerm clk] connect $leaf
    puts "clock of [$inst getName] joins [$leaf getName]"
}

# The tree's buffers go to legal sites.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage cts
write_db $build/cts.odb

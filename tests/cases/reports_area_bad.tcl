# ==========================================================================
# reports_area_bad.tcl : a level heavy in hold buffers and SLVT
# ==========================================================================

read_db $::env(AREA_BAD_BASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

proc is_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    if {[is_cell [$inst getMaster]]} {
        set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    }
}

# Hold buffers, named as hold repair names them, go in front of flop D
# pins, round after round, until they take 12% of the cell area.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set flops {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm D]
    if {$pin ne "NULL" && [$inst findITerm CLK] ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend flops $inst
    }
}
set number    900000
set hold_area 0.0
while {$hold_area < 0.12 * $cell_area} {
    foreach flop $flops {
        if {$hold_area >= 0.12 * $cell_area} break
        while {[$block findInst hold$number] ne "NULL"} {
            incr number
        }
        set pin  [$flop findITerm D]
        set net  [$pin getNet]
        set hold [odb::dbInst_create $block $buffer hold$number]
        set held [odb::dbNet_create $block hold_net$number]
        $pin disconnect
        $pin connect $held
        [$hold findITerm A] connect $net
        [$hold findITerm Y] connect $held
        $hold setLocation {*}[$flop getOrigin]
        $hold setPlacementStatus PLACED
        set hold_area [expr {$hold_area + [area $buffer]}]
        set cell_area [expr {$cell_area + [area $buffer]}]
    }
}

# Two cells in five swap to their SLVT twins.
set cells   0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_cell $master]} continue
    incr cells
    if {$cells % 5 >= 2} continue
    set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$twin ne "NULL" && $twin ne $master && [$inst swapMaster $twin]} {
        incr swapped
    }
}

puts [format "bad case: hold buffers %.1f um2 of %.1f um2, %d of %d cells swapped to SLVT" \
    $hold_area $cell_area $swapped $cells]
write_db $::env(AREA_BAD_DB)

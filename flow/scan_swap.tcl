# ==========================================================================
# scan_swap.tcl : replace each DFFHQN flop by its SDFH scan twin
# ==========================================================================

source flow/platform.tcl
open_stage $build/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The installed scan replacement does not work on ASAP7, so each flop is
# swapped here. SDFH keeps the flop's QN polarity (QN is the inverse of D),
# and its SE pin goes to scan_en. SI stays open until the chains are
# stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable

    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# The only flops left without a scan twin are those with an asynchronous
# reset, inside the reset synchroniser.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

puts "scan flops: $swapped"

# The starting utilization counts the scan flops, which every later stage
# keeps; the floorplan check reads it from here.
set start [utilization]
odb::dbDoubleProperty_create $block start_utilization $start
puts [format "starting utilization %.3f" $start]
report_stage scan_swap
write_db $build/scan_swap.odb

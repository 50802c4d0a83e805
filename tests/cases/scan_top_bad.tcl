# ==========================================================================
# scan_top_bad.tcl : placed top with unbalanced and mixed-clock chains
# ==========================================================================

# Writes a copy of the placed top in which a tenth of chain 0's flops are
# moved into chain 1, which leaves the clk chains about 20% apart, and the
# first flop of the pclk chain 7 is moved into chain 1 too, so that chain 1
# changes clock. The floorplan check must reject both.
read_db $::env(BUILD)/detail_place.odb
set block [ord::get_db_block]

# The flops of a chain in order, each with the net on its SI pin, through
# buffers and the scan output gate; hardened blocks' chains are skipped.
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end   [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {$net ne $end} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set here [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$here eq $end} {
                return $flops
            }
            foreach iterm [$here getITerms] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend flops $inst
                    set next [[$inst findITerm QN] getNet]
                } elseif {[[$inst getMaster] isBlock]} {
                    if {[regexp {^scan_in\[(\d+)\]$} $pin -> j]} {
                        set next [[$inst findITerm "scan_out\[$j\]"] getNet]
                    }
                } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match scan_out_gate* [$inst getName]]} {
                    if {$pin eq "A"} {
                        lappend nets [[$inst findITerm Y] getNet]
                    }
                }
            }
        }
        if {$next eq ""} {
            error "chain $chain is broken after [llength $flops] flops"
        }
        set net $next
    }
    return $flops
}

# Cuts the flops from first up to the one before after out of their chain,
# and puts them in another chain ahead of the flop behind.
proc move_run {first after behind} {
    set cut   [[$first findITerm SI] getNet]
    set out   [[$after findITerm SI] getNet]
    set into  [[$behind findITerm SI] getNet]
    foreach inst [list $first $after $behind] {
        [$inst findITerm SI] disconnect
    }
    [$after findITerm SI] connect $cut
    [$first findITerm SI] connect $into
    [$behind findITerm SI] connect $out
}

set source [chain_flops 0]
set target [chain_flops 1]
set count  [expr {[llength $source] / 10}]
move_run [lindex $source 10] [lindex $source [expr {10 + $count}]] [lindex $target 21]

set apb    [chain_flops 7]
set target [chain_flops 1]
move_run [lindex $apb 1] [lindex $apb 2] [lindex $target 41]

puts "moved $count flops from chain 0 to chain 1, and one pclk flop from chain 7"
write_db $::env(BUILD)/scan_top_bad.odb

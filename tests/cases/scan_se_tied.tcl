# ==========================================================================
# scan_se_tied.tcl : quarter with one scan enable tied low
# ==========================================================================

# The 100th flop of chain 2 gets its SE pin from a tie-low cell. The chain
# is intact as traced, so only the scan shift simulation can find it.

read_db $::env(SCAN_BAD_BASE)
set db    [ord::get_db]
set block [ord::get_db_block]

# The next flop of a chain from a net: its SI load, found through the port
# buffer and any hold buffers that repair put on the hop.
proc next_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set flop [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$flop ne "NULL"} {
                return $flop
            }
        }
    }
    return "NULL"
}

# walk chain 2 along its SI pins
set net [[$block findBTerm {scan_in[2]}] getNet]
set flop "NULL"
for {set step 0} {$step < 100} {incr step} {
    set flop [next_flop $net 20]
    if {$flop eq "NULL"} {
        error "chain 2 has no SI load after $step flops"
    }
    set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable of [$flop getName] tied low"

write_db $::env(SCAN_BAD_DB)

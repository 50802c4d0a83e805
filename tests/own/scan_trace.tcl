# ==========================================================================
# scan_trace.tcl : stitched netlist and chain map for simulation
# ==========================================================================

set level  $::env(SCAN_LEVEL)
set output $::env(SCAN_OUT)

# hardened blocks, each with the stage file of its chains
set blocks [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : {}}]

foreach path [list $::env(SCAN_DB) $::env(SCAN_REPORT)] {
    if {![file exists $path]} {
        error "missing $path"
    }
}
foreach {master stages} $blocks {
    if {![file exists $stages]} {
        error "missing chain map $stages of $master"
    }
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# A net that bears a port's name but is not on the port is written as the
# port, so the netlist would join the two drivers.
set clashes {}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])" : [continue]}
        }]
        lappend clashes "[$bterm getName] (driven by [join $drivers {, }])"
    }
}
if {[llength $clashes]} {
    error "nets named as ports but not on them: [join $clashes {; }]"
}

file mkdir $output
write_verilog $output/$level.v

# A database name as a Verilog path element.
proc verilog_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        return block
    }
    foreach {pattern kind} {SDF* flop DLL* latch DHL* latch BUF* buffer HB* buffer INV* inverter} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return logic
}

# ==========================================================================
# boundary captures
# ==========================================================================

# The cone of a flop's D pin is searched for a few cells. A functional input
# port or an output of a hardened block found there makes the flop a capture
# register of that boundary. Memories end the search like flops.
set test_ports {clk pclk scan_en test_mode}

proc cone_source {net depth} {
    global test_ports blocks
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT" && $name ni $test_ports && ![string match scan_in* $name]} {
            return port
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind eq "block"} {
            set master [[$inst getMaster] getName]
            if {[dict exists $blocks $master] && ![string match scan_out* [[$iterm getMTerm] getName]]} {
                return block
            }
            continue
        }
        if {$kind in {flop latch}} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set found [cone_source [$input getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc flop_kind {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return flop
    }
    switch [cone_source $net 3] {
        port    { return flop_port }
        block   { return flop_from_block }
        default { return flop }
    }
}

# ==========================================================================
# chains
# ==========================================================================

# chain stages of each hardened block, by block chain
set block_stages {}
foreach {master stages} $blocks {
    set file [open $stages]
    while {[gets $file line] >= 0} {
        lassign $line chain kind name
        dict lappend block_stages $master/$chain [list $kind $name]
    }
    close $file
}

# The chain's next stage on a net, searched through buffers, inverters and
# the scan output gate, which passes the chain in test mode. Exactly one
# stage must follow, or the chain forks or is broken.
proc next_stages {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match scan_out_gate* [$inst getName]]} {
            if {$pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend found {*}[next_stages [[$inst findITerm Y] getNet] $inverted]
            }
            continue
        }
        switch [cell_kind $inst] {
            flop {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inverted]
                }
            }
            latch {
                if {$pin eq "D" && [string match scan_lockup* [$inst getName]]} {
                    lappend found [list latch $inst $inverted]
                }
            }
            block {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    lappend found [list block $inst $inverted $chain]
                }
            }
            buffer -
            inverter {
                set out [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {[$out getNet] ne "NULL"} {
                    set flip [expr {[cell_kind $inst] eq "inverter"}]
                    lappend found {*}[next_stages [$out getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $found
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "$level has no scan_in port"
}

# Each chain is written as its stages from scan_in to scan_out: flops,
# latches and inverters, with the flops of hardened blocks in line.
set lengths    {}
set inversions {}
set stage_file [open $output/${level}_stages.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set stages {}
    set steps  0
    while 1 {
        set found [next_stages $net 0]
        if {[llength $found] != 1} {
            error "chain $chain: [llength $found] stages follow net [$net getName] after [llength $stages] stages"
        }
        lassign [lindex $found 0] type object inverted
        if {$inverted} {
            lappend stages [list inverter {}]
        }
        if {$type eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$object getName]"
            }
            break
        }
        switch $type {
            flop {
                lappend stages [list [flop_kind $object] [verilog_name [$object getName]]]
                set net [[$object findITerm QN] getNet]
            }
            latch {
                lappend stages [list latch [verilog_name [$object getName]]]
                set net [[$object findITerm Q] getNet]
            }
            block {
                set inner  [lindex $found 0 3]
                set master [[$object getMaster] getName]
                if {![dict exists $block_stages $master/$inner]} {
                    error "no chain map for chain $inner of block $master"
                }
                set prefix "[verilog_name [$object getName]]."
                foreach stage [dict get $block_stages $master/$inner] {
                    lassign $stage kind name
                    switch $kind {
                        flop_port       { set kind flop_into_block }
                        flop_into_block -
                        flop_from_block { set kind flop }
                    }
                    lappend stages [list $kind [expr {$name eq "" ? "" : "$prefix$name"}]]
                }
                set net [[$object findITerm "scan_out\[$inner\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "chain $chain: output of stage [llength $stages] is unconnected"
        }
        if {[incr steps] > 1000000} {
            error "chain $chain does not end"
        }
    }

    set length   0
    set inverted 0
    foreach stage $stages {
        lassign $stage kind name
        puts $stage_file [list $chain $kind $name]
        if {[string match flop* $kind]} {
            incr length
            set inverted [expr {!$inverted}]
        } elseif {$kind eq "inverter"} {
            set inverted [expr {!$inverted}]
        }
    }
    lappend lengths $length
    lappend inversions $inverted
    dict set chain_stages $chain $stages
}
close $stage_file

# ==========================================================================
# against the flow's own count
# ==========================================================================

set file [open $::env(SCAN_REPORT)]
set reported [gets $file]
close $file
set summary [open $output/${level}_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set line [format "chain %d length %d inverting %d" $chain [lindex $lengths $chain] [lindex $inversions $chain]]
    puts $summary $line
    puts $line
}
close $summary
if {$lengths ne $reported} {
    error "traced chain lengths {$lengths} differ from the stitch report {$reported}"
}

# ==========================================================================
# testbench map
# ==========================================================================

# Sizes come first, ahead of the testbench's arrays. The map gives each
# position its kind and the parity from its QN to scan_out, and the sample
# task reads every D pin just before a capture edge.
set max_length [tcl::mathfunc::max {*}$lengths]
set file [open $output/scan_sizes.svh w]
puts $file "`define SCAN_CHAINS     $chain_count"
puts $file "`define SCAN_MAX_LENGTH $max_length"
if {[llength $blocks]} {
    puts $file "`define SCAN_TOP"
}
close $file

set kinds {flop 0 flop_port 1 flop_into_block 2 flop_from_block 3}
set map    [open $output/scan_map.svh w]
puts $map "task automatic scan_map();"
set sample {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $map "  chain_length\[$chain\]    = [lindex $lengths $chain];"
    puts $map "  chain_inverting\[$chain\] = 1'b[lindex $inversions $chain];"

    # parity from each flop's QN to scan_out, walked from the end
    set parity   0
    set position [lindex $lengths $chain]
    foreach stage [lreverse [dict get $chain_stages $chain]] {
        lassign $stage kind name
        if {[string match flop* $kind]} {
            incr position -1
            puts $map "  out_parity\[$chain\]\[$position\] = 1'b$parity;"
            puts $map "  flop_kind\[$chain\]\[$position\]  = [dict get $kinds $kind];"
            lappend sample "  captured\[$chain\]\[$position\] = dut.$name.D;"
            set parity [expr {!$parity}]
        } elseif {$kind eq "inverter"} {
            set parity [expr {!$parity}]
        }
    }
}
puts $map "endtask"
puts $map ""
puts $map "task automatic sample_capture();"
puts $map [join $sample "\n"]
puts $map "endtask"
close $map

puts "scan map of $level: [llength $sample] flops in $chain_count chains"

# ==========================================================================
# eco_margins.tcl : Dongola-ROI hold margin on the scan enable's paths in
# the ECO's shift-mode sessions
# ==========================================================================

# The scan enable is left out of input_hold_uncertainty (flow/tree.tcl),
# which would give the margin to every scan hop of the registers that it
# reaches. Its own paths take the margin instead, as a minimum input delay
# that much below the constraints' 0: on the release build sign-off read
# -2.95 ps at FF at u_station0/slice_input[83] SE, where a session on the
# constraints alone read +1.2 ps (runs/release_1.0.rst,
# runs/top_eleventh_pass.rst). Both shift-mode sessions set it, the repair
# before the rerouting and the flavour swaps after it (review finding 8.11
# in doc/design_review.rst).
set scan_enable_hold_margin 10

# The register that the constraints counted a clock's inputs from when the
# session read them (at_mean_arrival records its choice). Chosen again
# after the extracted wires are read, it can be another register, and a
# new set_input_delay on it moves the minimum delays too: the next pass's
# ECO, tried on a copy of the eleventh pass's routed top, then read hold
# at -1.3 ps at FF on pixel inputs in its final session, with the minimum
# delays counted from the constraints' register (runs/top_eleventh_pass.rst,
# section 13). The margins below therefore keep the constraints' register.
# A session that read the constraints more than once, with two registers
# chosen, stops here.
proc constraints_reference {clock} {
    set pins [lsort -unique [lmap key [array names ::clock_arrival::chosen $clock,*] {
        string range $key [string length $clock,] end
    }]]
    if {[llength $pins] != 1} {
        error "eco margins: [llength $pins] registers chosen for the inputs of $clock ($pins), expected the constraints' one"
    }
    return [list -clock $clock -reference_pin [get_pins [lindex $pins 0]]]
}

proc scan_enable_hold_margin {} {
    global scan_enable_hold_margin
    set reference [constraints_reference clk]
    set_input_delay {*}$reference -min [expr {-$scan_enable_hold_margin}] [get_ports scan_en]
    puts "hold margin $scan_enable_hold_margin ps on the paths from scan_en, input delay counted from [get_full_name [lindex $reference 3]]"
}

# ==========================================================================
# setup on the input paths
# ==========================================================================

# An input's delay counts from the register whose clock arrival is nearest
# the mean of the registers' (at_mean_arrival). Sign-off and the flat
# reports take that mean over the partitions' registers too, which arrive
# later than the top's, and choose at one corner; the top's sessions count
# the top's registers alone and, with the slow and fast corners loaded,
# choose the register nearest the mean at both. On the eleventh pass the
# flat session at SS counted the inputs from a register at 501.0 ps and read
# -18.4 ps from scan_in[4] to u_station0/slice_align[0] SI, where the ECO's
# sessions counted from u_packetizer3/out_data[28] at 474.6 ps and read
# +8.0 ps (runs/top_eleventh_pass.rst). A clock uncertainty on the
# registers' clock pins did not reach these paths, which start at a port. The
# ECO's functional sessions therefore raise each input's maximum delay of
# the constraints by input_setup_margin ps, counted from the constraints'
# register; the minimum delays stay.
set input_setup_margin 30

proc input_setup_margin {} {
    global input_setup_margin
    set channel [open $::env(SDC)]
    set lines [split [read $channel] "\n"]
    close $channel
    set references [dict create]
    set groups     [dict create]
    set raised 0
    foreach line $lines {
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            dict set references $name $clock
        } elseif {[regexp {^\s*set\s+(\w+)\s+(\[get_ports\s.*\])\s*$} $line -> name ports]} {
            dict set groups $name $ports
        } elseif {[regexp {^\s*set_input_delay\s+\{\*\}\$(\w+)\s+-max\s+([0-9.]+)\s+(.+?)\s*$} $line -> name delay ports]} {
            if {![dict exists $references $name]} {
                error "input setup margin: no reference for \$$name in: $line"
            }
            if {[regexp {^\$(\w+)$} $ports -> group]} {
                if {![dict exists $groups $group]} {
                    error "input setup margin: no port group \$$group in: $line"
                }
                set ports [dict get $groups $group]
            }
            set targets [uplevel #0 [list subst $ports]]
            set_input_delay {*}[constraints_reference [dict get $references $name]] \
                -max [expr {$delay + $input_setup_margin}] $targets
            incr raised [llength $targets]
        }
    }
    if {!$raised} {
        error "input setup margin: no maximum input delay in $::env(SDC)"
    }
    # The margin was measured against a register 26.4 ps before flat
    # timing's; the register's arrival on this session's wires shows how
    # much of it remains (review finding 9.10 in doc/design_review.rst).
    foreach clock [lsort -unique [dict values $references]] {
        set pin [lindex [constraints_reference $clock] 3]
        puts [format "inputs of %s counted from %s: %.1f ps at SS, registers' mean %.1f ps at SS" $clock \
            [get_full_name $pin] [get_property $pin arrival_max_rise] [mean_clock_arrival $clock slow]]
    }
    puts "setup margin $input_setup_margin ps on the maximum delays of $raised inputs"
}

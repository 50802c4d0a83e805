# ==========================================================================
# budgets.tcl : port budgets and clock phase, one corner
# ==========================================================================

set title "port budgets of $::env(TOP_DESIGN), mode $::env(MODE), corner $::env(CORNER), ps"
source [file join [file dirname [info script]] flat_design.tcl]

# ==========================================================================
# clock phase
# ==========================================================================

# The phase is the mean arrival of a clock at its registers, from the clock
# port with its driving cell and derates. Every port delay counts from it,
# and the reference pin is the register that the constraints name for it.
put_line [format "%-10s %9s %10s %9s  %s" clock phase registers "pin off" "reference pin"]
set phases {}
foreach clock $::env(BUDGET_CLOCKS) {
    set phase     [mean_clock_arrival $clock]
    set registers [dict size [lindex [::clock_arrival::measure $clock] 1]]
    set pin       [lindex [at_mean_arrival $clock] end]
    set arrival   [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offset    [expr {[sta::time_sta_ui [lindex $arrival 1]] - $phase}]
    put_line [format "%-10s %9.1f %10d %9.1f  %s" $clock $phase $registers $offset [get_full_name $pin]]
    dict set phases $clock $phase
}

# The hand-off constraints name the reference pins chosen at SS. At other
# corners their offset from the phase shows how far those constraints
# count the ports from it.
if {[info exists ::env(REFERENCE_SDC)] && $::env(REFERENCE_SDC) ne ""} {
    set sdc [open $::env(REFERENCE_SDC)]
    set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc]]
    close $sdc
    set seen {}
    foreach {- clock name} $references {
        if {[dict exists $seen $clock]} continue
        dict set seen $clock $name
        set pin     [get_pins $name]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
        set offset  [expr {[sta::time_sta_ui [lindex $arrival 1]] - [mean_clock_arrival $clock]}]
        put_line [format "%-10s hand-off reference pin %s off the phase by %.1f" $clock $name $offset]
    }
    if {![dict size $seen]} {
        error "no reference pin found in $::env(REFERENCE_SDC)"
    }
}

# ==========================================================================
# port groups
# ==========================================================================

# Each port group of the constraints, with the delay given to the outside
# and the worst slack left inside at this corner.
# A port delay names its ports directly or by a variable that the
# constraints set to them; a delay in any other form stops the report.
set groups {}
set clock_of {}
set port_sets {}
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]} $line -> name clock]} {
        dict set clock_of $name $clock
    }
    if {[regexp {^set (\w+) +\[get_ports +(.+)\]$} $line -> name ports]} {
        dict set port_sets $name $ports
    }
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
    if {![regexp {^set_(input|output)_delay +\{\*\}\$(\w+) +-(max|min) +(-?[0-9.]+) +(?:\[get_ports +(.+)\]|\$(\w+))$} \
            $line -> direction name side delay ports variable]} {
        error "port delay not read: $line"
    }
    if {$ports eq ""} {
        if {![dict exists $port_sets $variable]} {
            error "port delay names \$$variable, which the constraints do not set to ports: $line"
        }
        set ports [dict get $port_sets $variable]
    }
    dict set groups [list $direction $ports] clock [dict get $clock_of $name]
    dict set groups [list $direction $ports] $side $delay
}
close $sdc
if {![dict size $groups]} {
    error "no port delay found in $::env(SDC)"
}

proc worst_slack {direction ports side} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

put_line [format "%-52s %-6s %-5s %5s %6s %6s %9s %9s" ports dir clock count max min setup hold]
dict for {key budget} $groups {
    lassign $key direction pattern
    set ports [uplevel #0 "get_ports $pattern"]
    set max   [expr {[dict exists $budget max] ? [dict get $budget max] : "-"}]
    set min   [expr {[dict exists $budget min] ? [dict get $budget min] : "-"}]
    set setup [worst_slack $direction $ports max]
    set hold  [worst_slack $direction $ports min]
    # A group with no path passes only where the mode holds every one of
    # its ports at a constant, as it holds scan_out low outside test mode.
    set constant [expr {$setup eq "" && $hold eq ""}]
    foreach port $ports {
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
            set constant 0
        }
    }
    if {$constant} {
        set shown {constant constant}
        set pass  1
    } else {
        set shown [lmap slack [list $setup $hold] {expr {$slack eq "" ? "no path" : [format %.1f $slack]}}]
        set pass  [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
    }
    put_line [format "%-52s %-6s %-5s %5d %6s %6s %9s %9s  %s" [string trim $pattern "{}"] $direction \
        [dict get $budget clock] [llength $ports] $max $min {*}$shown [verdict $pass]]
}

# ==========================================================================
# hand-off constraints
# ==========================================================================

# The constraints as read, with the reference pins written out, so that
# they need neither the sign-off tool's procedures nor a tree measurement.
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
    write_sdc -no_timestamp -digits 3 $::env(SDC_OUT).body
    set body [open $::env(SDC_OUT).body]
    set text [read $body]
    close $body
    file delete $::env(SDC_OUT).body
    set out [open $::env(SDC_OUT) w]
    puts $out "# [file tail $::env(SDC_OUT)] : $::env(TOP_DESIGN) hand-off constraints, mode $::env(MODE), ps and fF"
    puts $out "# Written by flow/reports/budgets.tcl from [file tail $::env(SDC)] on the routed level at corner $corner."
    puts $out "# Port delays count from the reference pins, the registers nearest the mean clock arrival."
    dict for {clock phase} $phases {
        puts $out [format "# Mean arrival of %s at the registers at this corner: %.1f ps." $clock $phase]
    }
    puts $out "# The other corners' means, and the reference pins' offsets there, are in reports/budgets.txt."
    puts $out $text
    close $out
    put_line "constraints written: [file tail $::env(SDC_OUT)]"
}

finish_report "budgets $::env(MODE) $corner"

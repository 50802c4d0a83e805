# ==========================================================================
# clock_tree.tcl : clock latency and skew across both levels
# ==========================================================================

set title "clock latency and skew of $::env(CLOCK) in $::env(TOP_DESIGN), mode $::env(MODE), corner $::env(CORNER), ps"
source [file join [file dirname [info script]] flat_design.tcl]

# Latency is the late arrival of the rising edge at each flop and macro
# clock pin, from the clock port with its driving cell and derates, so
# skew is the spread of those arrivals.
set groups    {}
set latest    {}
set earliest  {}
set unclocked {}
foreach pin [all_registers -clock $::env(CLOCK) -edge_triggered -clock_pins] {
    set inst  [$pin instance]
    set name  [get_full_name $inst]
    set owner top
    foreach quarter $quarters {
        if {[string first $quarter/ $name] == 0} {
            set owner $quarter
        }
    }
    # Banks are grouped by the pair that shares a pin channel, and each
    # stream buffer stands alone.
    set kind registers
    if {[get_property $inst ref_name] in $::env(MACRO_CELLS)} {
        set kind macros
        if {[regexp {g_bank\[(\d+)\]} $name -> bank]} {
            set pair [expr {$bank / 2 * 2}]
            set kind "banks $pair-[expr {$pair + 1}]"
        } elseif {[regexp {u_packetizer(\d+)/} $name -> stream]} {
            set kind "stream buffer $stream"
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend groups "$owner $kind" $arrival
    dict lappend groups "all sinks" $arrival
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list [get_full_name $pin] $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $arrival]
    }
}
if {![dict exists $groups "all sinks"]} {
    error "no register or macro is clocked by $::env(CLOCK)"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Table in the order of the floorplan, west to east, then the top. A macro
# group's lead is the mean of its level's registers less its own mean, so
# a positive lead clocks the macros early.
put_line "limits: insertion $::env(INSERTION_LIMIT) ps, skew $::env(SKEW_LIMIT) ps"
put_line [format "%-28s %6s %8s %8s %8s %8s %8s" group count min max mean skew lead]
set order {}
foreach owner [concat $quarters top] {
    set kinds [lmap group [dict keys $groups] {
        expr {[string first "$owner " $group] == 0 ? [string range $group [string length "$owner "] end] : [continue]}
    }]
    foreach kind [concat registers [lsort -dictionary [lsearch -all -inline -not $kinds registers]]] {
        if {[dict exists $groups "$owner $kind"]} {
            lappend order [list $owner $kind]
        }
    }
}
lappend order [list all sinks]
foreach entry $order {
    lassign $entry owner kind
    set group    "$owner $kind"
    set arrivals [dict get $groups $group]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$high - $low}]
    set lead ""
    if {$kind ne "registers" && [dict exists $groups "$owner registers"]} {
        set lead [format %.1f [expr {[mean [dict get $groups "$owner registers"]] - [mean $arrivals]}]]
    }
    put_line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8s  %s" $group [llength $arrivals] $low $high \
        [mean $arrivals] $skew $lead [verdict [expr {$high <= $::env(INSERTION_LIMIT) && $skew <= $::env(SKEW_LIMIT)}]]]
}
# Lead of each quarter's banks: the mean arrival of the quarter's
# registers less each bank's arrival. It counts inside the skew above.
put_line [format "%-26s %6s %8s %8s %8s" "bank lead" count min max mean]
foreach quarter $quarters {
    if {![dict exists $groups "$quarter banks"] || ![dict exists $groups "$quarter registers"]} continue
    set registers [dict get $groups "$quarter registers"]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set leads [lmap arrival [dict get $groups "$quarter banks"] {expr {$mean - $arrival}}]
    put_line [format "%-26s %6d %8.1f %8.1f %8.1f" "$quarter banks" [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
        [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
}

# Arrival at each quarter's clock pin, read at the leaf pins just inside
# it, against the budget of the specification. The pins are to lie within
# PIN_SPREAD ps of each other at SS (README targets; the design review's
# fix of finding 6.1 gives that spread 10 ps of the skew limit), since each
# port between top and partition launches and captures on different
# trees. The other corners' delays are shorter, so the spread is judged at
# SS and only shown at the others.
set pin_arrivals {}
foreach quarter $quarters {
    set arrivals {}
    set connected [[get_pins $quarter/$::env(QUARTER_CLOCK_PIN)] connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_load] && [$pin is_leaf] && [string first $quarter/ [get_full_name $pin]] == 0} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    $connected finish
    if {![llength $arrivals]} {
        error "no leaf pin on the clock pin of $quarter"
    }
    lappend pin_arrivals [tcl::mathfunc::max {*}$arrivals]
    put_line [format "%-26s %15.1f  budget %s at SS" "$quarter clock pin" [lindex $pin_arrivals end] $::env(PIN_BUDGET)]
}
set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
if {$::env(CORNER) eq "slow"} {
    put_line [format "%-26s %15.1f  limit %s  %s" "clock pin spread" $spread $::env(PIN_SPREAD) \
        [verdict [expr {$spread <= $::env(PIN_SPREAD)}]]]
} else {
    put_line [format "%-26s %15.1f  limit %s at SS, not judged at this corner" "clock pin spread" $spread $::env(PIN_SPREAD)]
}
put_line [format "earliest sink %8.1f  %s" [lindex $earliest 1] [lindex $earliest 0]]
put_line [format "latest sink   %8.1f  %s" [lindex $latest 1] [lindex $latest 0]]
put_line [format "%-26s %6d  %s" "sinks without arrival" [llength $unclocked] [verdict [expr {![llength $unclocked]}]]]
foreach name [lrange $unclocked 0 4] {
    put_line "  no arrival: $name"
}

finish_report "clock tree $::env(MODE) $corner"

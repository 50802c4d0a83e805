# ==========================================================================
# clock_slew.tcl : slew at every clock pin against its limit
# ==========================================================================

set title "clock-path slew in $::env(TOP_DESIGN), mode $::env(MODE), corner $::env(CORNER), ps"
source [file join [file dirname [info script]] flat_design.tcl]

# A pin's limit is the least of its Liberty limit and the constraints'
# clock-path limit. OpenSTA's own limit at a pin leaves out
# set_max_transition -clock_path: on the seventh pass it held the top's
# register clock pins to the kit's 320 ps, so the clock-path limit is read
# from the constraints themselves.
set channel [open $::env(SDC)]
set constraints [regexp -all -inline -line {^\s*set_max_transition\s.*$} [read $channel]]
close $channel
set clock_path_limit ""
foreach line $constraints {
    put_line "constraint: [string trim $line]"
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> value]} {
        if {$clock_path_limit eq "" || $value < $clock_path_limit} {
            set clock_path_limit $value
        }
    }
}
if {$clock_path_limit eq ""} {
    put_line "constraints set no clock-path transition limit"
} else {
    put_line [format "clock-path limit %.1f ps at every pin of the clock paths" $clock_path_limit]
}

# Leaf pins that the clocks reach. The outputs of the tree's dummy loads
# have no net and drive nothing, so they are left out.
set clock_pins {}
set nets {}
set floating 0
foreach inst [sta::network_leaf_instances] {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![sta::is_clock $pin]} continue
        set net [$pin net]
        if {$net eq "NULL"} {
            incr floating
            continue
        }
        dict set clock_pins [get_full_name $pin] $pin
        dict set nets [get_full_name $net] $net
    }
    $pins finish
}
if {![dict size $clock_pins]} {
    error "no pin is reached by a clock"
}

# limit, slew and slack of each pin of each clock net
set checks {}
dict for {name net} $nets {
    set text [capture {report_check_types -max_slew -net $net -max_count 1000000 -no_line_splits}]
    set rows [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
    foreach {line pin limit slew slack} $rows {
        if {[dict exists $clock_pins $pin]} {
            dict set checks $pin [list $limit $slew $slack]
        }
    }
}

# OpenSTA applies a library's default_max_transition to output pins only.
# A clock input with no other limit, such as a macro's, is held to the
# default of its own library.
set defaults {}
foreach file $library_files {
    set channel [open $file]
    set head [read $channel 20000]
    close $channel
    if {[regexp {library\s*\(\s*"?([^\s")]+)} $head -> library]
        && [regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $head -> value]
        && [regexp {time_unit\s*:\s*"1(ns|ps)"} $head -> unit]} {
        dict set defaults $library [expr {$unit eq "ns" ? 1000.0 * $value : $value}]
    }
}
set defaulted {}
dict for {name pin} $clock_pins {
    if {[dict exists $checks $name]} continue
    set library [lindex [split [get_full_name [[$pin instance] liberty_cell]] /] 0]
    if {![dict exists $defaults $library]} continue
    set limit [dict get $defaults $library]
    set slew  [get_property $pin slew_max]
    dict set checks $name [list $limit $slew [expr {$limit - $slew}]]
    dict incr defaulted $library
}

# the constraints' clock-path limit where it is the lesser
if {$clock_path_limit ne ""} {
    dict for {name check} $checks {
        lassign $check limit slew slack
        if {$clock_path_limit < $limit} {
            dict set checks $name [list $clock_path_limit $slew [expr {$clock_path_limit - $slew}]]
        }
    }
}

# worst pin of each level, by slack and by slew, and the pins over their
# limit
set worst {}
set highest {}
set counts {}
set over {}
set unlimited {}
dict for {name pin} $clock_pins {
    if {![dict exists $checks $name]} {
        lappend unlimited $name
        continue
    }
    set check [dict get $checks $name]
    set owner top
    foreach quarter $quarters {
        if {[string first $quarter/ $name] == 0} {
            set owner $quarter
        }
    }
    dict incr counts $owner
    if {[lindex $check 2] < 0} {
        dict lappend over $owner [list $name [lindex $check 1] [lindex $check 0]]
    }
    if {![dict exists $worst $owner] || [lindex $check 2] < [lindex [dict get $worst $owner] 3]} {
        dict set worst $owner [list $name {*}$check]
    }
    if {![dict exists $highest $owner] || [lindex $check 1] > [lindex [dict get $highest $owner] 2]} {
        dict set highest $owner [list $name {*}$check]
    }
}

dict for {library count} $defaulted {
    put_line [format "%d pins held to the default_max_transition of %s, %.1f ps" $count $library [dict get $defaults $library]]
}
put_line [format "%-14s %6s %8s %8s %8s  %s" group pins slew limit slack "worst pin"]
foreach owner [concat $quarters top] {
    if {![dict exists $worst $owner]} continue
    lassign [dict get $worst $owner] name limit slew slack
    put_line [format "%-14s %6d %8.1f %8.1f %8.1f  %s  %s" $owner [dict get $counts $owner] $slew $limit $slack $name \
        [verdict [expr {$slack >= 0}]]]
    lassign [dict get $highest $owner] name limit slew slack
    put_line [format "%-14s %6s %8.1f %8.1f %8.1f  %s  (highest slew)" "" "" $slew $limit $slack $name]
    # every pin over its limit is counted, and the worst ten are named
    set missed [expr {[dict exists $over $owner] ? [lsort -real -decreasing -index 1 [dict get $over $owner]] : {}}]
    put_line [format "%-14s %6d pins over their limit" "" [llength $missed]]
    foreach entry [lrange $missed 0 9] {
        lassign $entry name slew limit
        put_line [format "%-14s %6s %8.1f %8.1f  %s" "" over $slew $limit $name]
    }
}
put_line [format "%-14s %6d" "without net" $floating]
put_line [format "%-14s %6d  %s" "without limit" [llength $unlimited] [verdict [expr {![llength $unlimited]}]]]
foreach name [lrange $unlimited 0 4] {
    put_line "  no limit: $name"
}

finish_report "clock slew $::env(MODE) $corner"

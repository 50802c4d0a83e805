# ==========================================================================
# flat_design.tcl : both levels in one flat timing session
# ==========================================================================

set corner   $::env(CORNER)
set quarters $::env(QUARTER_INSTANCES)
set misses   0

# Every line of the report is also logged. The report starts with the
# title that the calling script sets.
set report_channel [open $::env(REPORT) w]

proc put_line {text} {
    global report_channel
    puts $text
    puts $report_channel $text
    flush $report_channel
}
put_line $title

proc verdict {pass} {
    global misses
    if {$pass} {
        return PASS
    }
    incr misses
    return FAIL
}

# The last line of a report; a report without one did not run to its end.
proc finish_report {name} {
    global misses report_channel
    put_line "RESULT $name: [expr {$misses ? "FAIL, $misses checks missed" : "PASS"}]"
    close $report_channel
    exit [expr {$misses ? 1 : 0}]
}

# Output of a command as text. An error of the command stops the script,
# which with_output_to_variable would swallow.
proc capture {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code == 1} {
        error $result
    }
    return $text
}

# ==========================================================================
# inputs
# ==========================================================================

# With no quarter instances the session holds one level alone.
set inputs {TOP_NETLIST TOP_SPEF SDC MACRO_LIB}
if {[llength $quarters]} {
    lappend inputs QUARTER_NETLIST QUARTER_SPEF
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "input $name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
}

# kit libraries of one corner, and the macro's single view
define_corners $corner
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set library_files {}
foreach flavour $::env(VT_FLAVOURS) {
    set libraries [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${flavour}_${kit_corner}_*.lib]
    if {![llength $libraries]} {
        error "no $flavour Liberty files at $kit_corner in $::env(LIB_DIR)"
    }
    lappend library_files {*}$libraries
}
lappend library_files $::env(MACRO_LIB)
foreach library $library_files {
    read_liberty $library
}

# The quarter is read as a module, not as its timing view.
read_verilog $::env(TOP_NETLIST)
if {[llength $quarters]} {
    read_verilog $::env(QUARTER_NETLIST)
}
link_design $::env(TOP_DESIGN)

# A cell without Liberty would be a black box that timing passes over.
# Only the taps, fillers and decaps carry no timing.
set boxes {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} continue
    set cell [get_name [$inst cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        dict incr boxes $cell
    }
}
if {[dict size $boxes]} {
    error "cells without a Liberty view: $boxes"
}

# Each copy of the quarter gets its own parasitics, so the list of copies
# must be the netlist's.
if {[llength $quarters]} {
    set copies [lsort [lmap cell [get_cells -filter "ref_name == $::env(QUARTER_DESIGN)" *] {get_full_name $cell}]]
    if {$copies ne [lsort $quarters]} {
        error "instances of $::env(QUARTER_DESIGN) are {$copies}, expected {$quarters}"
    }
}

# ==========================================================================
# parasitics
# ==========================================================================

read_spef $::env(TOP_SPEF)
foreach inst $quarters {
    read_spef -path $inst $::env(QUARTER_SPEF)
}

# A driver counts as unannotated only where its net has a load: the dummy
# loads of the clock tree and unused inputs drive nothing and carry no
# parasitics.
proc has_load {pin} {
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set loaded 1
        }
    }
    $connected finish
    return $loaded
}

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    return $pin
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial_count]} {
    error "report_parasitic_annotation could not be parsed"
}
set section ""
set none    {}
set partial {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part ne "" ? "partial" : "none"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend $section $name
    }
}
if {[llength $none] != $unannotated_count || [llength $partial] != $partial_count} {
    error "report_parasitic_annotation listed [llength $none] and [llength $partial] drivers,\
        counted $unannotated_count and $partial_count"
}
set unannotated [lmap name $none {expr {[has_load [find_pin $name]] ? $name : [continue]}}]
set unloaded [expr {$unannotated_count - [llength $unannotated]}]
put_line [format "%-22s %6d loaded drivers unannotated, %d partially, %d without load  %s" \
    "parasitics" [llength $unannotated] $partial_count $unloaded \
    [verdict [expr {[llength $unannotated] == 0 && $partial_count == 0}]]]
foreach name [lrange [lsort $unannotated] 0 9] {
    put_line "  unannotated: $name"
}
foreach name [lrange [lsort -unique $partial] 0 9] {
    put_line "  partially annotated: $name"
}

# ==========================================================================
# constraints
# ==========================================================================

# The clocks are built, so the constraints are read with them propagated
# and port delays count from the registers' mean arrival.
set ::clock_tree_built 1
set sdc_messages [capture {read_sdc $::env(SDC)}]
puts $sdc_messages
set unmatched [regexp -all -inline -line {^.*\d+: .*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
    error "constraints match nothing in the flat netlist: [join $unmatched {; }]"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE is held at
# 1, as test_mode holds every gate in the shift mode: the seventh pass's
# flat shift session left 30,620 endpoints unconstrained, the registers
# behind the gates. Each gate's SE is held at 0 instead and its enable is
# left as the constraints leave it, so that the gate passes the clock by
# the same arc; in the functional mode test_mode holds SE at 0 already.
set clock_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set enable [get_pins -quiet [get_full_name $gate]/SE]
    if {$enable ne ""} {
        set_case_analysis 0 $enable
        incr clock_gates
    }
}
put_line "clock gates with SE held at 0 for timing: $clock_gates"

# Every endpoint must be timed; an untimed one fails the session.
set text [capture {check_setup -unconstrained_endpoints}]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints in mode $::env(MODE): [string range $text 0 2000]"
}
put_line "unconstrained endpoints: 0"

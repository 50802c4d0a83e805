# ==========================================================================
# abstract.tcl : LEF abstract or one corner's timing view of a level
# ==========================================================================

source flow/platform.tcl

set view   $::env(VIEW)
set source $::env(VIEW_SOURCE)
set out    [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]
file mkdir $out

if {$view eq "lef"} {
    read_libraries
    read_db $build/$source.odb
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

# One corner alone, so that the view gets that corner's clock-to-output.
read_libraries $view
read_db $build/$source.odb
set_dont_use $dont_use_cells
set_parasitics

# The view leaves out the port drivers: write_timing_model would count the
# clock port's driving cell into every arc.
set sdc [open $::env(SDC)]
set constraints [open $out/abstract_$view.sdc w]
foreach line [split [read $sdc] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $sdc
close $constraints

# A routed level brings its tree and extracted parasitics; a placed one,
# read only for early checks, its estimates and ideal clocks.
if {$source eq "final"} {
    read_spef $build/final.spef
    set ::clock_tree_built 1
    read_constraints $out/abstract_$view.sdc
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
    read_constraints $out/abstract_$view.sdc
}
write_timing_model -library_name ${design}_$view $out/${design}_$view.lib

# Each input of the level drives kit cells inside it, which hold their
# inputs to the kit's default_max_transition, but write_timing_model gives
# the view's inputs no limit. Without one, the top's repairs and sign-off
# left partition inputs at up to 620.8 ps at SS on the seventh pass
# (u_quarter0/req_phase[1]), which only flat timing showed. Every input of
# the view takes the least default_max_transition of the kit's libraries
# at this corner.
set kit_corner [dict get {slow SS typical TT fast FF} $view]
set input_limit ""
foreach vt $::env(FLOW_VT) {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit_corner}_*.lib] {
        set channel [open $lib]
        set head [read $channel 20000]
        close $channel
        if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> value]} {
            error "no default_max_transition in $lib"
        }
        if {$input_limit eq "" || $value < $input_limit} {
            set input_limit $value
        }
    }
}
set channel [open $out/${design}_$view.lib]
set text [read $channel]
close $channel
set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $input_limit;" text]
if {!$count} {
    error "no input pin in $out/${design}_$view.lib"
}
set channel [open $out/${design}_$view.lib w]
puts -nonewline $channel $text
close $channel
puts "view inputs held to $input_limit ps: $count pins and buses"

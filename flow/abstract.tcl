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

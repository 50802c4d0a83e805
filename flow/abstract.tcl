# ==========================================================================
# abstract.tcl : LEF abstract or one corner's timing view of a level
# ==========================================================================

source flow/platform.tcl

set view $::env(VIEW)

if {$view eq "lef"} {
    read_libraries
    read_db $build/detail_place.odb
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
    exit
}

# One corner alone, so that the view gets that corner's clock-to-output.
read_libraries $view
read_db $build/detail_place.odb
set_dont_use $dont_use_cells
set_parasitics

# The view leaves out the port drivers: write_timing_model would count the
# clock port's driving cell into every arc.
set source [open $::env(SDC)]
set constraints [open $build/abstract_$view.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_constraints $build/abstract_$view.sdc

estimate_parasitics -placement
write_timing_model -library_name ${design}_$view $build/${design}_$view.lib

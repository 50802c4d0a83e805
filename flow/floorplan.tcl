# ==========================================================================
# floorplan.tcl : outline, macros, pins and tracks of one level
# ==========================================================================

source flow/platform.tcl

# netlist
read_technology
read_libraries
read_verilog $build/synth.v
link_design $design
setup_design

# outline, macros and pins, by level
source flow/$design/floorplan.tcl

check_macros
report_stage floorplan
write_db $build/floorplan.odb

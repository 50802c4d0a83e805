# ==========================================================================
# pdn.tcl : power grid of one level
# ==========================================================================

source flow/platform.tcl
open_stage $build/tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# straps and macro connections, by level
source flow/$design/pdn.tcl
pdngen

# The top has no supply pins: its bumps feed M9.
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning {*}[expr {$supply_feed eq "bumps" ? "-dont_require_terminals" : ""}]
}

report_stage pdn
write_db $build/pdn.odb

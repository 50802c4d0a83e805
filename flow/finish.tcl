# ==========================================================================
# finish.tcl : fill, final views and extracted timing of a routed level
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/eco.odb
set block [ord::get_db_block]

# Rule widths that the deck forbids are narrowed (flow/platform.tcl).
narrow_rule_widths

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Each corner reads the extracted parasitics, as sign-off does.
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
report_stage final

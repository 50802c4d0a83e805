# ==========================================================================
# eco_touchup_extract.tcl : extracted parasitics of the top after its ECO's
# routing, for the last repairs (eco_flavour.tcl)
# ==========================================================================

source flow/platform.tcl
read_libraries
read_db $build/eco.odb
narrow_rule_widths

# In a session of its own, since extraction rewrites the routed wires of
# the session's database (see eco_extract.tcl).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_touchup.spef

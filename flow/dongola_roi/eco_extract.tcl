# ==========================================================================
# eco_extract.tcl : extracted parasitics of the routed top for its ECO
# ==========================================================================

source flow/platform.tcl
read_db $build/detail_route.odb

# Extraction rewrites the routed wires in the session's database (a
# partition's DEF kept 110,053 of 423,081 wire segments and 499 of 27,500
# patches), and the top's ECO trials that routed after it in one session
# ran to millions of router violations. It therefore runs in a session of
# its own, which writes only the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef

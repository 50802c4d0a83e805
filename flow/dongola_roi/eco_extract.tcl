# ==========================================================================
# eco_extract.tcl : extracted parasitics of the routed top for its ECO,
# and the clock drivers that it resizes
# ==========================================================================

source flow/platform.tcl
source flow/tree.tcl
open_tree_stage $build/detail_route.odb
set block [ord::get_db_block]

# Extraction rewrites the routed wires in the session's database (a
# partition's DEF kept 110,053 of 423,081 wire segments and 499 of 27,500
# patches), and the top's ECO trials that routed after it in one session
# ran to millions of router violations. It therefore runs in a session of
# its own, which writes only the parasitics and the list below.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}

# ==========================================================================
# clock drivers to resize
# ==========================================================================

# Drivers whose loads see more than eco_clock_slew at SS (flow/tree.tcl),
# the feeds of split buffers, chains to far clock loads, and delay after
# early clock gates (flow/dongola_roi/eco_clock_choice.tcl, which sets the
# limits).
source flow/dongola_roi/eco_clock_choice.tcl
report_clock_pins_over $eco_clock_slew 60
choose_clock_drivers $build/eco_clock_sizes.txt
prefer_splits $build/eco_clock_sizes.txt
choose_split_feeds $build/eco_clock_sizes.txt
choose_clock_repeaters $build/eco_clock_sizes.txt
choose_gate_delays $build/eco_clock_sizes.txt

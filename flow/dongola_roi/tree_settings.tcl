# ==========================================================================
# tree_settings.tcl : Dongola-ROI settings of the stages after placement
# ==========================================================================

# clock tree: LVT buffers, the banks hung on the register tree
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_macro         fakeram_256x128
set bank_clock_buffer  BUFx4_ASAP7_75t_L
set bank_clock_lead    40
set block_buffer_delay 20
# Clock wires over 100 um get repeaters, and a partition's clock pin
# counts 55 ps for each repeater with its wire. Unbounded, the gate feeds
# and the partitions' clock pins took wires of up to 268 um, with up to
# 811 ps of slew at SS on the routed top (runs/top_first_route.rst).
set clock_max_wire       100
set clock_repeater_delay 55
# The tap trees cover one area each, so their clusters are smaller than
# those of the single tree over the band (24 registers within 60 um, 16
# gates within 150 um).
set clock_tree_options {-macro_clustering_size 8 -macro_clustering_max_diameter 60 -sink_clustering_size 16 -sink_clustering_max_diameter 40}
# The core clock runs on a designed trunk from its port buffer to the four
# partitions' clock pins (flow/trunk.tcl), on M6 and M7 at twice the width
# and spacing, with a buffer at least every trunk_spacing um. The 70 ps
# clock-path limit at SS sets that spacing: at 100 um, the 88 um of M6
# from clk_trunk_east_8 gave clk_trunk_east_9/A 81.2 ps at SS and 77.8 ps
# at TT on the eleventh pass (runs/top_eleventh_pass.rst, section 9), so
# the legs are kept to 70 um. Any spacing from 66.1 to 88 um gives the
# same trunk, seven buffers to each partition's clock pin (five at 100 um),
# about 30 ps more insertion at SS, and the spacing sets the tap chains'
# stops too (review findings 9.1 to 9.3 in doc/design_review.rst). The band's and the centre
# column's sinks are grouped by areas of tap_width x tap_height um, gates
# apart, and each group's tree grows below a tap that delay buffers match
# to the partitions' registers, each delay buffer about 25 ps at SS, so a
# tap within half of that is left alone. Clock drivers whose loads see more
# than the clock-path limit less clock_slew_margin at SS take the next size
# of clock_sizes or gate_sizes; global routing read up to 13 ps more slew
# than the placement estimate on the trunk's branches. The APB clock's 48
# gates and 246 free registers keep the tree builder's tree. The stream
# buffers are clocked stream_buffer_lead ahead of the top registers' mean.
# Global routing puts leaf clock nets on M2 to M4 (in trial t7, 34% M2,
# 47% M3, 19% M4 by length), whose mean resistance, 36.7 ohm per um, is
# M3's, so clock wires are estimated on M3 (see flow/platform.tcl).
set clock_trunk         clk
set trunk_rule          clock_trunk
# create_ndr takes a layer range and a factor, {M6:M7 *2}: written as
# {M6:2* M7:2*}, it warned (ODB-1009) and left the trunk at the default
# width and spacing in trials t1 to t7. Twice the width broke the deck's
# rule against even multiples of the minimum width (M6.W.3, M7.W.3) on the
# seventh pass, so the width is one and a half times it, 48 nm, given in
# um since the factor must be an integer.
set trunk_width         {M6:M7 0.048}
set trunk_width_spacing {M6:M7 *2}
set trunk_buffer        BUFx16f_ASAP7_75t_L
set trunk_spacing       70
set trunk_clearance     3
# The trunk's row keeps this far from the power straps on M6, more than a
# global routing tile (0.57 um), so that the tile that holds
# it has all of its M6 tracks (flow/trunk.tcl).
set trunk_row_layer     M6
set trunk_row_clearance 0.6
set tap_width           105
set tap_height          70
set tap_delay_buffer    BUFx4_ASAP7_75t_L
set tap_delay_step      25
set tap_tolerance       13
set tap_rounds          5
# A trunk net with more taps than this gives them a feed buffer of their
# own (flow/trunk.tcl).
set tap_feed_loads      4
set tap_feed_buffer     BUFx12f_ASAP7_75t_L
set clock_sizes         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_sizes          {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_slew_margin   10
set clock_size_rounds   8
# A clock load farther than clock_load_reach um from its driver and over
# clock_load_slew at SS on the placement estimates gets a chain of
# clock_repeat_buffer cells (flow/trunk.tcl). The trunk's legs are kept to
# 70 um on M6 for the 70 ps limit; the leaf layers have more resistance,
# but a chain's wires are at most as long and each has a buffer of its own
# as driver. The slew bound leaves room for the up to 13 ps that global
# routing reads above the placement estimate.
set clock_load_reach    70
set clock_load_slew     45
set clock_repeat_buffer BUFx8_ASAP7_75t_L
set clock_leaf_layer    M3
set stream_buffer_lead  5
set stream_buffer_rounds 4
# The routed ECO's clock settings are in flow/dongola_roi/eco_clock_choice.tcl.
# Hold at the partitions' inputs is repaired with this much more clock
# uncertainty than the constraints give, since flat timing of both levels
# read those inputs 6 to 7 ps worse than the top's timing through the
# partition's views (eighth pass: -1.7 ps at FF, runs/top_eighth_pass.rst).
set partition_hold_margin 8
# Hold in the shift mode at the registers behind the inputs is repaired
# with this much more clock uncertainty: the flow's session counted rst_n
# from a reference register 7.9 ps later at FF than sign-off's, and read
# +7.6 ps of removal where sign-off read -0.2 ps (ninth pass,
# runs/top_ninth_pass.rst).
set input_hold_margin     10
# The scan enable reaches every scan register, whose scan hops would all
# take the margin, and the test mode is held constant.
set input_hold_skip       {scan_en test_mode}
set gate_clocks         {}
# scan runs put in the order of their clock leaves (see cts.tcl)
set scan_reorder        1
# Clock ports that get a buffer of their own beside the pin. The pclk
# port's net ran 72 um from the pin at the west edge to its first tree
# buffer, driven only by the constraints' driving cell, and read 70.0 ps at
# SS there on the twelfth pass (runs/top_twelfth_pass.rst); a buffer at the
# pin takes that wire. The clk port feeds its trunk's first buffer beside
# the pin already.
set port_clock_buffers  {pclk}
# Rounds of gate balancing (the last only measures), the offset in ps that
# a change needs, and the highest tree level that a gate buffer may join:
# levels 0 and 1 are the trunk. A gate buffer stands beside its net's
# driver, so on the trunk it drives a wire across much of the band: moved
# up to level 1, two groups of the fourth packetizer's skid gates went from
# 81 to 179 ps late at SS. At level 2 at most, they stay 75 ps late at FF
# (trial runs under build/topdev8 and the top's build of 22:21).
set gate_rounds        5
set gate_tolerance     10
set gate_top_level     2
# At most this many gates share a gate buffer. When a net is first chosen,
# the buffer and its wire count this many ps, which errs early, since a
# delay buffer corrects an early group more exactly than a move up does.
set gate_group         8
set gate_buffer_delay  50
# the delay buffer and its delay at SS in ps, with its wire and load as
# measured in trial runs (from 21 to 40 ps a buffer)
set gate_delay_buffer  BUFx2_ASAP7_75t_L
set gate_delay_step    26

# Repair after the tree; setup at global route keeps 30 ps for the
# extracted wires. Hold keeps 5 ps: the partition keeps the 15 ps that flat
# timing of both levels takes from its own paths, and at the top a margin
# of 15 ps sent 23,578 endpoints, most of them scan hops, to hold repair
# (cts_repair, 20,178 buffers).
set setup_margin        5
set route_setup_margin  30
set max_fanout          24
set slew_margin         20
set hold_margin         5
set hold_buffer_percent 30
set tree_setup_repair   {-repair_tns 100}

# Routing. The top's routings kept overflow around the packetizers after
# every round of congestion iterations, and the router took the clock nets'
# non-default rules off round by round (15 iterations a round, 1.4 minutes
# an iteration with 8 threads). The rules come off first, and detailed
# routing starts with up to route_overflow_limit overflows left, for the
# first routed top to show where its wires do not fit. With 10 iterations
# a round, the routing after the repairs of the thirteenth pass kept 522
# overflows on M6; the same database routed with up to 30 iterations had
# none after 7 (runs/top_thirteenth_pass.rst, section 4).
set route_iterations     30
set route_overflow_limit 20000
set clock_ndr            0
# The electrical repair on routed estimates had not ended its first pass
# over 96,381 nets after 25 minutes with 8 threads in the router's
# incremental session (runs/top_tree_and_route.rst). The top repairs on
# the first routing's estimates instead and is then routed again, which
# took setup from -65.8 to -9.2 ps in 25 minutes (runs/top_fifth_pass.rst).
set route_repairs        {electrical setup hold}
set route_repair_session reroute
# Hold at global route, with margins from the fifth pass's hold at FF on
# these estimates against its extracted wires (runs/top_eco.rst). 12 ps
# covers 99% of the estimates' optimism on endpoints within 20 ps of
# failing. The estimates put the pclk tree and its table data late against
# clk, by 39 ps (median) to 61 ps on the shift mode's paths from u_apb to
# u_tables, so those take 50 ps more. Hold buffers keep the 30 ps of setup
# slack that setup repair keeps here, since on a trial without it they stood
# on the worst setup paths. The functional hold exceptions on the crossings
# come off for the repair, which then covers the shift mode too.
set route_hold_margin            12
set route_hold_setup_margin      30
set route_hold_clock_uncertainty {pclk clk 60}
set route_shift_hold             1
# detailed routing of the top ends after this many iterations, violations
# left or not
set route_end_iter       16
# M6 and M7 carry 16% and 3% of the routing demand and are derated by 0.1
# only, which leaves the trunk's row more of its M6 tracks (see
# trunk_row_clearance above).
set route_adjustments  {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1}
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

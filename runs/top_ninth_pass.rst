.. ==========================================================================
.. top_ninth_pass.rst : the eighth pass through a second ECO round
.. ==========================================================================

=======================================================================
Run record: the top's ninth pass, a second ECO round on the eighth pass
=======================================================================

1 Purpose
=========

The eighth pass (runs/top_eighth_pass.rst) left one sign-off item open,
clock pin slew at TT (61.2 ps against 60 ps on 3 of 26,573 register clock
pins, all on the leaf of ``u_issue/g_stream[0].u_sequencer/active_clk``),
and two of the project's own reports failing: flat hold at FF (-1.7 ps at
two partition pixel inputs) and clock-path slew against the constraints'
70 ps (the trunk's inputs up to 79.1 ps at SS, the ECO's copy of a tap
88.5 ps, one partition tree buffer input 71.0 ps). The ninth pass is the
eighth pass's ECO database (``build/eco8/dongola_roi/eco.odb``, before
fillers) through the top's ECO stage once more, with the changes of
section 3.

The pass ran outside make, with the stage commands that make prints, in
``build/eco9/dongola_roi`` with 11 threads, from a copy of the flow taken
before the review fixes of section 4 (the differences are listed there),
``build/q7`` holding the partition's views of its second closure.

2 Causes
========

Each miss was traced on the eighth pass's extracted parasitics in
sessions of the flow's own scripts and in probe sessions (not committed).

.. table:: Causes of the eighth pass's misses

   ==============================  ==============================================
   Miss                            Cause
   ==============================  ==============================================
   clock pin slew at TT, 61.2 ps   the leaf's driver was resized from BUFx12f to
                                   BUFx16f at 68.8 ps at SS and still read 64.1 ps
                                   at SS: its slew comes from its wire, which a
                                   larger driver hardly changes
   flat hold at FF, -1.7 ps        the top reads the partitions' inputs through
                                   their views, 6 to 7 ps better than flat timing;
                                   the ECO repaired them to its 5 ps margin only
   trunk inputs at up to 79.1 ps   the two trunk nets at the centre column carry
   at SS                           ten loads each, the first delay buffers of the
                                   centre taps and their mirrors, and read 78.5
                                   and 76.5 ps at SS at the next trunk buffer
                                   (``clk_trunk_east_9/A``, ``clk_trunk_west_3/A``)
                                   on the extracted wires, against 49.7 ps on the
                                   tree stage's estimates; trunk nets of the same
                                   88 um with four such loads read 42 to 53 ps
   the ECO's copy of a tap,        the copy stood at its loads' centre, 75.6 um
   88.5 ps at SS                   from the tap delay buffer that drives it
   partition tree buffer input,    the buffers of the extractors' gated clocks
   71.0 ps at SS                   read up to 65.1 ps on the partition's tree
                                   estimates, and the tree builder sizes them on
                                   its own characterization; no step of the
                                   partition's flow sized clock drivers after it
   ==============================  ==============================================

3 Changes
=========

3.1 In the ninth pass
---------------------

- A clock buffer over ``eco_clock_split`` (67 ps at SS), whose next size is
  the largest, is split rather than resized (``choose_clock_drivers`` in
  ``flow/tree.tcl``): the eighth pass's ECO resized every buffer from up to
  66.0 ps to a slew within 60 ps, and the one from 68.8 ps to 64.1 ps.
- The copy of a split buffer stands halfway between the buffer and the
  centre of the loads that it takes (``flow/dongola_roi/eco_clock.tcl``).
- The ECO repairs hold with 8 ps more clock uncertainty at the partitions'
  clock pins (``partition_hold_margin``, ``partition_hold_uncertainty`` in
  ``flow/tree.tcl``), set on the pins, where OpenSTA takes it in place of
  the clock's own 10 ps for the checks at the partitions' inputs.

3.2 In the flow, for the next pass from the tree
------------------------------------------------

A trunk net with more than four taps' first delay buffers and mirrors
gives them to a feed buffer (BUFx12f) at their centre on the trunk's line
(``flow/trunk.tcl``), so that the two centre nets carry the next trunk
buffer and the feed. The feeds keep their size, and the tree stage stops
if the feeds west and east differ in number.

The tree stage with the feeds ran on the seventh pass's placement
(``build/trialtf3``, 3 threads, flow of the working tree before commit):
see section 7 for its figures. Its gain on the extracted wires is not
measured: the ninth pass keeps the eighth pass's trunk.

3.3 Tried and not taken
-----------------------

The top's clock driver sizing after the tree builder was made a
procedure that the partition ran too, to the constraints' 70 ps less
10 ps on the tree's estimates with drivers up to BUFx16f. A trial of the
partition from its second closure's placement (``build/q9/roi_quarter``,
3 threads, stages from the tree to ``finish``) sized 3 drivers and took
the partition's highest clock-path slew at SS from 71.0 to 60.5 ps on its
routed wires, but its routing then missed setup: -70.1 ps before its ECO
and -39.0 ps after it, at ``u_bank_array/read_data[165]`` from
``u_bank_array/g_read[1].bank_returning[5]``, whose launch clock arrived
55.5 ps after the capture clock (second closure +11.5 ps). The partition
keeps its tree as closed, the sizing stays in ``flow/trunk.tcl``, and the
partition's 71.0 ps stays open (section 9).

4 Review
========

The changes had a design review (doc/design_review.rst, section 7). Two
faults and three weaknesses were fixed in the flow after the ninth pass
had started from its copy, so the ninth pass differs from the committed
flow in these points:

- the hold margin was also set on the four stream buffers' macro clock
  pins (8 pins, log line ``hold uncertainty 18.0 ps at 8 partition clock
  pins``), which gain nothing from it, since the top reads their Liberty
  as flat timing does;
- a buffer with one load would have been listed for a split above 67 ps
  and stopped the clock session; none was;
- the ECO's reports before the repairs (``eco_before``,
  ``eco_flavour_before``) were written with the constraints' uncertainty,
  those after them with the margin;
- the margin set hold uncertainty alone on those pins, which left their
  setup uncertainty at 0 (section 10).

5 The ECO run
=============

The stage's sessions, each with 11 threads, took 2 min 47 s (extraction),
1 min 17 s (clock drivers), 59 min 17 s (repairs and routing, at most
36.7 GB), 55 s (second extraction) and 2 min 3 s (flavour swaps);
``finish`` took 4 min 17 s.

.. table:: The ECO's changes on the eighth pass

   ==========================================  ==============================
   Step                                        Changes
   ==========================================  ==============================
   clock drivers over 60 ps at SS              3 clock gates resized; 4
                                               buffers split: the leaf of
                                               ``active_clk`` (6 of 11
                                               loads moved), a gate tap's
                                               copy, and the two tap delay
                                               buffers that drove the
                                               eighth pass's tap copies
   nets changed by the clock drivers           23
   electrical repair (20% margin)              29 slew violations, 31
                                               buffers
   setup repair, margin 5 ps                   1 endpoint (-1.7 ps), 1 cell
                                               to a faster flavour; +7.8 ps
   hold repair of both modes, margin 5 ps,     332 endpoints, 126 hold
   18 ps of uncertainty at 8 macro and         buffers; +5.0 ps
   partition clock pins
   nets touched, nets routed again             338 and 94,630
   detailed routing                            37,611 violations after the
                                               first iteration, then 5,714,
                                               4,333, 92, 5, 4, 4 and 0
                                               after the eighth (50.1 min)
   flavour swaps                               1 cell to RVT for hold
   ==========================================  ==============================

``finish`` reports, on its own extraction with the constraints' uncertainty,
setup +8.4 ps at SS (``u_packetizer2/u_buffer.u_macro/addr_in[1]``), hold
+4.5 ps at FF and no pin over the slew, capacitance or fanout limits. On the
same database read with the kit's TT views (``sta`` session, not sign-off),
no register clock pin is over 60 ps at TT: 58.2 ps at most, at
``u_issue/g_stream[0].u_sequencer/header_fields[58]`` (eighth pass 61.2 ps
at 3 pins).

6 The project's own reports
===========================

Run on the ninth pass's final netlists and parasitics with the partition's
second closure (``make REPORT_TOP_DIR=build/eco9/dongola_roi
REPORT_QUARTER_DIR=build/roi_quarter report-slew report-clocks report-area``,
then ``report-flat``; ``make OWN_XCHECK_STAGE=final own-xcheck-netlist``
and ``make OWN_SCAN_STAGE=final own-scan-top`` with ``build/dongola_roi``
pointing at ``build/eco9/dongola_roi``).

.. table:: Own reports on the ninth pass

   ============================  ==========  ================================================
   Report                        Result      Figures
   ============================  ==========  ================================================
   flat timing, SS               pass        setup +8.4 ps (functional), +360.1 ps (shift);
                                             hold +13.5 ps; 0 endpoints untimed
   flat timing, FF               pass        hold +4.2 ps in both modes (eighth pass -1.7 ps);
                                             setup +173.8 ps
   clocks, SS                    pass        36,471 sinks 457.7 to 554.9 ps, skew 97.2 ps;
                                             partition pins 265.9 to 278.5 ps (12.6 ps
                                             apart); banks 25.5 to 43.0 ps ahead of their
                                             partition's registers; stream buffers 9.8 to
                                             33.0 ps ahead of the top's registers
   clocks, FF                    pass        272.4 to 362.2 ps, skew 89.8 ps
   clock-path slew, 70 ps        fail        SS: 75.5 ps at ``clk_trunk_east_9/A``, partitions
                                             71.0 ps at ``clkbuf_4_10_0_u_extractor0/coarse_clock/A``;
                                             TT: 72.0 ps at the trunk, partitions 60.4 ps;
                                             FF: 71.7 ps at the trunk, partitions 58.2 ps; the
                                             ECO's tap copies no longer the highest
   area                          pass        hold buffers 5.47% of the top's standard-cell
                                             area (8,871 cells); no SLVT
   four-state reset check        pass        final netlists of both levels
   scan flush                    pass        8 chains (7 of 5,204 or 5,205 flops on ``clk``,
                                             1,060 on ``pclk``), 0 errors, 71 min 48 s
   ============================  ==========  ================================================

7 Hand-off
==========

``make handoff HANDOFF_DIR=build/handoff9 THREADS=2`` with
``build/dongola_roi`` pointing at the ninth pass built the views and
reports of both levels in 15 min 6 s, and its check passed (``HANDOFF
CHECK: PASS``); every port group of both levels passes at SS, TT and FF in
both modes. doc/integration.rst takes its figures from it.

8 Sign-off
==========

One whole recorded run: ``signoff run signoff/dongola_roi.toml -D
top=build/eco9/dongola_roi -D quarter=build/roi_quarter --record -j 8
--out build/signoff/e9_full``, 90 min in all (the last check ended at
5,363 s). Verdict: **SIGNOFF FAIL**, 28 checks passed, ``slack`` failed,
and frozen, antenna, rebuilt, faults and record not applicable (the
record check wrote 17 figures to runs/signoff.csv). The row for the
removal miss was added to signoff/pending while the run was going, after
it had read the list.

.. table:: Sign-off of the ninth pass

   ============================  ========  ===================================================
   Check                         Result    Figure
   ============================  ========  ===================================================
   slack                         fail      removal in the shift mode at FF -0.24 ps, ``rst_n``
                                           to ``u_core_reset.stage1/RESETN`` and ``stage2``
                                           (2 of 4 endpoints); setup +8.4 ps at SS
                                           (``u_packetizer2/u_buffer.u_macro/addr_in[1]``);
                                           hold +0.75 ps at FF (``pix_data[394]`` to
                                           ``u_station3/slice_input[10]``), +13.5 ps at SS;
                                           output hold +34.1 ps; 44 of 45 items pass
   clocks                        pass      clock pin slew at TT 58.2 ps, 0 of 26,573 pins over
                                           (eighth pass 61.2 ps, 3 pins); port skew 17.5 ps
                                           (``clk``) at SS
   electrical                    pass      0 pins over; worst slew 274.3 ps at SS
   drc                           pass      357 of 1,785 windows; no rule beyond a stock block's
   lvs                           pass      traced, 7 items
   ir                            pass      VDD 1.93% (13.5 mV), VSS 1.92% (13.4 mV)
   power                         pass      262.7 mW
   levels, goals                 pass      die 176,370 um2 against 180,000
   lock, design, size,           pass
   structure, bench, coverage,
   equiv, rtl, gatesim,
   mutants, placement,
   crossings, parasitics,
   corners, grid, macros,
   routing, sdc, constrained,
   exceptions
   ============================  ========  ===================================================

The removal miss is a path that the ECO did not repair: its hold repair
reads the functional constraints, where ``rst_n`` has no minimum delay,
and in the shift mode the flow's own session read +7.6 ps on the same
parasitics (a probe session of the final database), since it counts
``rst_n`` from a reference register whose clock arrives at 268.1 ps at FF,
where sign-off's reference register arrives at 260.2 ps. The cells on the
path are RVT already, and the one buffer whose slower twin has the same
width, ``input558`` (BUFx2 to HB2xp67), has its output pin elsewhere, so
that the routed via at (189, 225) nm inside the cell would miss it: no
change without new wires repairs it. The flow now repairs the shift mode's
hold in the ECO too (section 10).

9 Failed, open or unchecked
===========================

- Sign-off fails on removal at the core reset synchroniser in the shift
  mode at FF (-0.24 ps, section 8); the row stands in signoff/pending.
- The project's clock-path slew report fails: the trunk's input
  ``clk_trunk_east_9/A`` at 75.5 ps at SS, 72.0 ps at TT and 71.7 ps at FF,
  and the partition's ``clkbuf_4_10_0_u_extractor0/coarse_clock/A`` at
  71.0 ps at SS. The trunk's feed buffers (section 3.2) are in the flow but
  not in this pass; the partition's fix was tried and not taken (3.3).
- The ninth pass ran from a copy of the flow before the review fixes of
  section 4, outside make; no clean-checkout ``make signoff`` has run with
  these changes.
- Hold at FF in sign-off is +0.75 ps at ``pix_data[394]``, an input whose
  delay counts from a reference register that sign-off and the flow may
  choose differently (section 8): a margin thinner than that offset.

10 Changes after the ninth pass
===============================

The ECO stage now repairs the shift mode's hold in a session of its own
(``flow/dongola_roi/eco_shift.tcl``), between the clock changes and the
functional repairs, on the shift constraints with the test mode free, and
with 10 ps more hold uncertainty at the clock pins of the 1,511 registers
and clock gates that the inputs reach through logic (``input_hold_margin``;
the scan enable, which reaches every scan register, and the test mode are
left out). The flavour swaps run in the shift mode first
(``eco_flavour_shift.tcl``) and then in the functional mode. On the ninth
pass's ECO database, the three sessions before routing ran as a test
(``build/eco10/dongola_roi``, commit e5d4c38): the shift session found 557
endpoints under its margins, inserted 543 hold buffers and took the removal
check from -2.4 to +36.6 ps with the margin (+46.6 ps without); the flavour
sessions, run on the ninth pass's routed database, swapped 4 cells in the
shift mode and none in the functional mode.

A probe on the ninth pass's final database also showed that a pin's
``set_clock_uncertainty -hold`` alone leaves that pin's setup uncertainty
at 0 in OpenSTA (design review 7.8): the ninth pass's hold repair and
flavour swaps therefore saw setup at the 8 macro and partition clock pins
30 ps better than it was, which its final timing, +8.4 ps at SS with the
constraints alone, shows to have cost nothing. The margins now set the
constraints' setup uncertainty on the same pins.

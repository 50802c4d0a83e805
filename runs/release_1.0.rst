.. ==========================================================================
.. release_1.0.rst : clean-checkout sign-off of release 1.0
.. ==========================================================================

=====================================================
Run record: release 1.0, the clean-checkout sign-off
=====================================================

1 Purpose
=========

Release 1.0 is the block as a clean checkout builds it: ``make signoff``
builds both levels from the sources to GDS, runs ``signoff run`` on each
level with the release bars, then the project's own reports, the scan
flush and the four-state check on the final netlists, and last the
hand-off. This record gives the commands, the build, the verdicts and the
figures of that run, and what failed or went unchecked.

The release run gave **SIGNOFF PASS** for the partition with the release
bars and **SIGNOFF FAIL** for the top, on two checks: hold in the shift
mode at FF (-2.95 ps, two scan-enable pins) and clock pin slew at TT
(61.2 ps at one register against 60 ps). The own flat timing, area, scan
flush and four-state checks pass; the own clock latency report fails on
skew (121.9 ps at SS) and the clock-path slew report at a ``pclk`` wire
repeater (116.4 ps at SS). The block as a clean checkout builds it is
therefore not signed off. The top's tenth pass (runs/top_tenth_pass.rst),
made outside make from earlier passes' databases, remains the one top
database that passed a whole sign-off run.

2 Commands and build
====================

The release run was made in a clean clone of commit fe2c8c4, with
``build`` pointing at an empty build folder of its own, then filled by the
earlier candidates below:

.. code-block:: sh

   make -j2 signoff THREADS=11 SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS=--release`` makes both sign-off runs of ``make signoff``
the release runs (``signoff run signoff/roi_quarter.toml --release`` and
``signoff run signoff/dongola_roi.toml --release``), so that one command
gives the clean-checkout sign-off and the release verdicts.

A stage reruns when the content of its inputs changes, so a build folder
is carried from one clean clone to the next whenever the flow files are
the same. The stages were built by three clean clones in turn, with the
same flow files (no file under ``flow/``, ``rtl/`` or ``flow/constraints/``
changed from commit 1c3f387 to fe2c8c4):

.. list-table:: Stages and the clones that built them
   :header-rows: 1
   :widths: 22 18 12 48

   * - Stages
     - Clone
     - Threads
     - Notes
   * - partition, synthesis to GDS and views
     - 1c3f387
     - 4
     - ``make quarter THREADS=4``, 85 min
   * - top, synthesis to global routing
     - 1c3f387
     - 6
     - ``make -j2 signoff THREADS=6``; its detailed routing was stopped by the
       kernel for memory while another sign-off ran
   * - top, detailed routing to GDS
     - b08e753
     - 11
     - ``make top THREADS=11``, 171 min; no earlier stage ran again
   * - sign-off, own reports, hand-off
     - fe2c8c4
     - 11
     - ``make -j2 signoff THREADS=11 SIGNOFF_FLAGS=--release``; no stage ran
       again

To check that a carried stage is what an empty folder builds, the
partition was built again from an empty build folder in a clean clone of
b08e753 (``make quarter THREADS=4``) through detailed routing. Its
``synth.v`` and the DEF written from its ``detail_route.odb`` are
byte-identical (md5) to those of the release build. Its ECO stage was
stopped to leave memory to the top's detailed routing.

Between the candidates:

- The candidate of commit 73087e2 (the Makefile change that builds both
  levels before the own reports start) ran ``make -j2 signoff THREADS=11
  SIGNOFF_FLAGS=--release``. Its partition release run failed on one
  check, mutants: 23 of 30 caught against the release bar of 26, since a
  release counts only a design's own bench and the partition's bench was
  the top-level bench (section 3). Its top detailed routing was stopped
  after 47 minutes by a stop script of that session, whose pattern matched
  the shell line of the first sub-make rather than the second.
- Commit 13da15c made the partition's port bench its own bench, and
  commit b08e753 holds the partition's whole recorded run with it.
- Commit fe2c8c4 holds the top's power, placement and size figures,
  recorded on the release build by ``signoff run signoff/dongola_roi.toml
  --record --only power,placement,size -j 11`` (8 min): power 282.7 mW,
  since each partition copy now counts at its own bench's 55.7 mW (50.7 mW
  at the top-level workload), and cell area 16,691 um2. Its other figures
  (slack, wire length, endpoints, exceptions, bench) are those of the
  tenth pass's whole recorded run, within the record's 2% on this build
  where the flow measures them (wire length 1,077,883 against
  1,071,983 um, from detailed routing's report).

3 The partition's bench
=======================

At a release, the mutants and coverage checks count only the design's own
bench, and not an extra bench. The partition's bench was the top-level
bench, reaching the partition at ``u_quarter0``, with its own port bench
(``tb/roi_quarter_ports_tb.sv``) as an extra bench.

.. table:: Partition mutants by bench (``signoff run signoff/roi_quarter.toml``)

   =====================================  ===========  ===========  ===============
   Bench                                  All          Control      Run
   =====================================  ===========  ===========  ===============
   top-level bench, workload run          23 of 30     15 of 20     release, 73087e2
   top-level bench, all twelve runs       24 of 30     15 of 20     ``--only mutants``
   port bench (three runs)                30 of 30     18 of 20     release, fe2c8c4
   =====================================  ===========  ===========  ===============

The six survivors of the top-level bench wrote bank beats outside every
window (the range decode stuck at 1, the next-row mask not cleared by
reset) or kept a lane outside ``rd_mask``. The top never reads such beats
and zeroes such lanes, so no top-level test can see them, while the port
bench's ``keep`` runs check them. The port bench is now the partition's
bench, and so also gives its power activity: 55.7 mW from its random
``ports`` run against 50.7 mW at the top-level workload. The top-level
bench still tests each partition where it stands in the top's sign-off.

4 The partition's release run
=============================

``signoff run signoff/roi_quarter.toml --release --out
build/signoff/roi_quarter -j 11`` inside ``make signoff`` took 5 min:
**SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable), record 14 of 14 within 2%.

.. table:: Partition figures of the release run

   ============================  ==============================================
   Figure                        Value
   ============================  ==============================================
   setup, hold                   +11.5 ps at SS, +4.9 ps at FF
   clock                         latency 251.1 ps, skew 32.7 ps,
                                 clock pin slew at TT 45.4 ps
   static drop                   VDD 0.177% (1.24 mV), VSS 0.160% (1.12 mV)
   power                         55.7 mW
   coverage, mutants             lines and branches 100%; 30 of 30, 18 of 20
   DRC, LVS, equivalence         pass (258 rules; traced LVS)
   die area                      26,088 um2 against the 26,500 um2 goal
   ============================  ==============================================

5 The top's build
=================

.. list-table:: The top's stages from detailed routing on (11 threads)
   :header-rows: 1
   :widths: 25 12 63

   * - Stage
     - Time
     - Result
   * - ``detail_route``
     - 63 min
     - 37,471 violations after the first iteration, then 5,897, 4,436, 170 and 0 after the fifth; at most 32.3 GB
   * - ECO: ``eco_extract``, ``eco_clock``
     - 5 min
     - 38 clock drivers over 60 ps at SS on the extracted wires: 35 resized, 3 split
   * - ECO: ``eco_shift``
     - 6 min
     - 691 shift-mode hold endpoints under their margins, 647 hold buffers
   * - ECO: ``eco.tcl``
     - 78 min
     - 163 slew violations, 190 buffers; setup -36.0 to +5.0 ps on the session's estimates (7 cells resized); 21 hold buffers; 94,681 nets routed again, 38,383 violations after the first iteration, then 5,749, 4,229, 138, 2, 2 and 0; at most 35.6 GB
   * - ECO: flavour swaps
     - 8 min
     - shift mode 8 cells to RVT for hold; functional mode 7 cells to LVT for setup
   * - ``finish``, GDS
     - 5 min
     - setup +5.3 ps at SS, hold +1.8 ps at FF on the flow's own extraction

The tree stage gave the trunk's two centre nets their tap feed buffers
(``clk_tap_feed_67`` and ``clk_tap_feed_68``, ten taps each) and put the
partition clock pins at 260.0 to 261.5 ps on placement estimates, with all
sinks from 423.5 to 521.3 ps (97.8 ps). At the end of global routing, on
the router's estimates, the sinks spread from 437.2 to 539.3 ps (102.1 ps).

6 The top's release run
=======================

``signoff run signoff/dongola_roi.toml --release --out
build/signoff/dongola_roi -j 11`` inside ``make signoff`` took 121 min (the last check, routing, at 7,266 s): **SIGNOFF FAIL**, 28
checks passed, slack and clocks failed, frozen, antenna, rebuilt and
faults not applicable, and the record 19 of 19 within 2% of
runs/signoff.csv.

.. table:: Top figures of the release run

   ============================  ========  ===================================================
   Check                         Result    Figure
   ============================  ========  ===================================================
   slack                         fail      44 of 45 items; setup +5.3 ps at SS; hold +1.8 ps
                                           at FF in the functional mode, +16.8 ps at SS;
                                           hold -2.95 ps at FF in the shift mode, ``scan_en``
                                           to ``u_station0/slice_input[83]`` SE, 2 of 81,239
                                           endpoints; removal +32.1 ps in the shift mode at
                                           FF; output hold +31.6 ps at FF
   clocks                        fail      clock pin slew at TT 61.2 ps at
                                           ``u_crossing/u_counter_sync.stage1[74]``, 1 of
                                           26,573 pins, both modes; port skew 16.1 ps
                                           (``clk``) at SS
   electrical                    pass      0 pins over; worst slew 292.5 ps at SS
   drc                           pass      258 rules; GDS and database agree
   lvs                           pass      traced, 7 items
   ir                            pass      VDD 2.12% (14.8 mV, inside partition 3), VSS
                                           2.11% (14.8 mV, inside partition 1)
   power                         pass      282.7 mW
   levels, goals, record         pass      die 176,370 um2; 19 of 19 figures within 2%
   lock, design, size,           pass
   structure, bench, coverage,
   equiv, rtl, gatesim,
   mutants, placement,
   crossings, parasitics,
   corners, grid, macros,
   routing, sdc, constrained,
   exceptions
   ============================  ========  ===================================================

The shift-mode hold miss is on ``scan_en``, which the ECO's shift-mode
session leaves out of its input margin (``input_hold_skip``), so its
repair stops at the constraints' own uncertainty while sign-off's
reference register for the input delay lies a few ps away from the
flow's. The clock pin slew miss is behind ``wire14225`` (section 7). The
static drop rose from 1.93% to 2.12% with the power, since each partition
now counts at its own bench's activity.

7 The project's own reports, scan flush and four-state check
============================================================

.. table:: Own checks in the release run

   ============================  ==========  ================================================
   Check                         Result      Figures
   ============================  ==========  ================================================
   flat timing, SS               pass        setup +5.3 ps (functional), +374.5 ps (shift);
                                             hold +16.6 ps
   flat timing, FF               pass        hold +1.8 ps in both modes
   clocks, SS                    fail        36,471 sinks 428.7 to 550.6 ps, skew 121.9 ps;
                                             the top's registers 428.7 to 514.4 ps;
                                             partition pins 264.6 to 274.2 ps
   clocks, FF                    pass        260.8 to 359.3 ps, skew 98.6 ps
   clock-path slew, 70 ps        fail        SS 116.4 ps, TT 97.8 ps, FF 90.7 ps at
                                             ``clkbuf_leaf_15_pclk_regs_split_66/A``;
                                             partitions 71.0 ps at SS
   area                          pass        hold buffers 6.26% of the top's standard-cell
                                             area (10,238 cells), no SLVT; partition pass
   four-state                    pass        final netlists
   scan flush, partition         pass        4 chains of 682 and 683 flops, 0 errors
   scan flush, top               pass        7 ``clk`` chains of 5,204 and 5,205 flops, the
                                             ``pclk`` chain of 1,060, 0 errors
   ============================  ==========  ================================================

The clock-path slew misses at the top come from two repeaters that global
routing put on long ``pclk`` wires near the south-west corner:
``wire14223`` (BUFx4f) drives ``clkbuf_leaf_15_pclk_regs_split_66``, and
``wire14225`` (BUFx10) drives three registers of
``u_crossing/u_counter_sync``, whose clock pin reads 61.2 ps at TT
(session on the final database with the kit's TT views). The ECO's
clock-driver check takes only cells of its list of clock buffer sizes
(BUFx4, BUFx8, BUFx12f, BUFx16f) and the clock gates, so it passed over
both. The tenth pass, built through older flows, has neither repeater.
The skew miss comes from the top's earliest registers
(``u_scheduler/u_banks/bank_frame[75]`` at 428.7 ps at SS, 30 ps earlier
than the tenth pass's earliest); the tree stage already read 97.8 ps.

The hand-off, the last part of ``make signoff``, built every view of both
levels into ``build/handoff``, and its check passed (``HANDOFF CHECK:
PASS``). Every port budget of both levels passes in both modes at SS, TT
and FF. The top's clock phase, the mean insertion at which its port
budgets count, is 464.1 ps for ``clk`` and 309.1 ps for ``pclk`` at SS,
353.0 and 226.5 ps at TT, and 289.7 and 180.3 ps at FF (tenth pass, run
H10, in doc/integration.rst). Its clock latency report repeats the skew
miss of the own report at SS.

``make signoff`` took 139.6 min and ended with exit status 2, since the
top's sign-off run and two own reports failed.

8 Failed, open or unchecked
===========================

- Top sign-off: hold in the shift mode at FF, -2.95 ps at two scan-enable
  pins from ``scan_en``, and clock pin slew at TT, 61.2 ps at one
  ``pclk`` register (section 6). Both stand in signoff/pending.
- Own reports: clock skew 121.9 ps at SS against 100 ps, and clock-path
  slew 116.4 ps at SS against 70 ps at the top and 71.0 ps in each
  partition (section 7). Both stand in signoff/pending.
- The ECO's clock-driver check passes over a clock buffer whose cell is
  not in its size list. Sizing such a buffer as the next size above its
  drive is the next flow change; it has not run.
- ``make signoff`` ran with carried stages: the partition and the top up
  to global routing come from an earlier clean clone with the same flow
  files (section 2). Only the partition was built again from an empty
  folder, through detailed routing, and matched byte for byte.
- Thread counts differ by stage (partition 4, top to global routing 6,
  from detailed routing 11). A rebuild at other counts may route
  differently.
- The partition's power now comes from its port bench's random ``ports``
  run (55.7 mW), not from the top-level workload (50.7 mW); both are
  activity estimates, and the macros' 3 mW each is an assumption.
- The release run's top took 121 min, against 95 min for the tenth pass's
  whole run, because the scan flush ran beside it.

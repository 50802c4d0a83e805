.. ==========================================================================
.. top_fifteenth_pass.rst : the top laid out again with the trunk's row and guides
.. ==========================================================================

=======================================================================
Run record: the fifteenth pass, the trunk laid out along its row
=======================================================================

1 Purpose
=========

On the fourteenth pass (``runs/top_fourteenth_pass.rst``) the trunk's
east leg detoured over M5 (182 um of M5 guides against 112 um straight on
the thirteenth pass), and the partitions' clock pins came 24.6 ps apart
at SS in flat timing of the routed top, against the target of 15 ps. The
flat skew limit held only because a last ECO session slowed the top's
early clock branches. The top's release run passed every check of the
layout but failed on the record (excepted endpoints 3,442 against 3,440
recorded), and its scan flush did not end.

This pass finds the cause of the detour, mends it in the top's flow, lays
the top out again from its placement, and runs ``make signoff`` from a
clean checkout at both levels. The RTL, the constraints and the
partition's files are those of the fourteenth pass, so the partition's
stages and the top's stages up to its placement are carried by content
hash.

2 Cause of the detour
=====================

The trunk's legs run along one row of global routing tiles (0.57 um
high) on M6, the only horizontal layer of the clock nets' range (M5 to
M7). The fourteenth pass's global routing database read as follows:

- The trunk's row was set 3 um below the partitions' clock pins, at
  y = 61.9 um. The M6 power straps VSS (61.119 to 61.407 um) and VDD
  (61.503 to 61.791 um) run across the whole die there, so the tile row
  that held the trunk had about half of its M6 tracks, and the trunk's
  rule (1.5 times the width, twice the spacing) takes several of them.
- The detours were vertical excursions over M5 round single crowded
  tiles of that row: ``clk_trunk_east_11_clock`` left the row at
  x = 463 um and ran at y = 47 um to x = 477 um (38 um of M5), and
  ``clk_trunk_east_15_clock`` did the same from 637 to 686 um (31 um of
  M5); four west nets took 5 to 9 um each.

A first mend moved the row clear of the straps (section 3). It was tried
from the fourteenth pass's placement in a scratch folder (tree stage with
3 threads, the rest with 8), and the top's build of this pass repeated
its global routing exactly with 12 threads. The trunk's tile row then has
all of its M6 tracks, but the legs still left it:

.. list-table:: Global routing with the row moved, SS (global routing stage of this pass, before the guides)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - First routing
     - After the repairs
   * - Partition clock pins
     - 304.9 to 306.1 ps (1.2 ps apart)
     - 293.3 to 304.1 ps (**10.8 ps apart**, west late)
   * - Trunk guides on M5
     - 208 um
     - 180 um
   * - Setup and hold
     -
     - +2.32 ps, +1.77 ps
   * - Overflow
     - 0
     - 0

After the repairs, ``clk_trunk_west_3_clock`` ran 14 um below the row
over x = 298 to 355 um (28 um of M5), and ``clk_trunk_west_2_clock`` and
``clk_trunk_east_11_clock`` rose to y = 65 um into the gap between the
partitions. In the trial's database, the row's M6 guides were those of
3,345 um of signal nets (the crossbar's and the banks' read data among
them), 261 um of other clock nets and 444 um of the trunk. Global routing
negotiates the trunk's nets with every other net, and its rip-up rounds
move whichever nets cross a crowded tile, so the trunk detours wherever
the band's long signal nets fill its row. The spread after global routing
met 15 ps, but by a margin that the fourteenth pass's routing lost (16.8
ps after the repairs, 24.6 ps on the routed top).

3 Changes
=========

.. list-table:: Changes since the fourteenth pass's build
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 830336c
     - Top tree stage (``flow/trunk.tcl``): the trunk's row moves down
       from 3 um below the pins until it lies 0.6 um (more than one
       routing tile) clear of every M6 strap across the trunk's span; on
       this floorplan it runs at y = 60.519 um, 4.4 um below the pins.
       A second session after the top's global routing
       (``flow/dongola_roi/trunk_guides.tcl``, run by make as part of that
       stage) gives each of the 14 trunk nets along the row a via stack in
       each pin's tile (the tile that global routing gave the pin), M5
       from there to the row, and one M6 guide along the row; the port
       buffer's rising leg and the four legs into the partitions' pins
       keep the router's guides. The clock latency report judges the
       spread of the four partition clock pins at SS against 15 ps, and
       its bad case gains a top SPEF with 100 times the resistance on the
       wire into ``u_quarter3``'s clock pin. The block specification's
       section 13.1 and the tree settings' comments state the trunk as it
       is now.
   * - 1672a71
     - ``runs/signoff.csv``: the top's excepted endpoints 3,442 and timed
       endpoints 137,048, written by ``signoff run signoff/dongola_roi.toml
       --record --only constrained`` and ``--only exceptions`` (3 threads
       each, on the fourteenth pass's final database); the pending list
       is empty.

Trying the guides from a new session showed a limit of the router's
estimates: the routes that global routing restores from the new guides
gave five of the guided nets no wire delay (``estimate_parasitics
-global_routing`` on the trial's database), so ``trunk_guides.tcl``
reports the guides' lengths alone, and the partitions' pins are read on
the extracted wires after detailed routing (section 5).

The clock latency report on the fourteenth pass's final database (``make
report-clocks`` with ``REPORT_OUT`` in a scratch folder) reads the four
pins at 280.6, 284.7, 305.2 and 297.2 ps and ``clock pin spread 24.6
limit 15 FAIL``. ``make report-clocks-fails`` on the same database passed:
the detoured quarter leaf broke latency and skew, and the wire into
``u_quarter3``'s pin took the spread to 39.1 ps (FAIL).

4 Commands and build
====================

.. code-block:: sh

   signoff run signoff/dongola_roi.toml --record --only constrained --out build/signoff/dongola_roi.record -j 3
   signoff run signoff/dongola_roi.toml --record --only exceptions --out build/signoff/dongola_roi.record2 -j 3
   make THREADS=12 top                                         # commit 830336c
   make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release         # clean clone of commit 1672a71

The two record runs used the fourteenth pass's final database (the count
of excepted endpoints depends on the netlist and constraints, which this
pass does not change). ``make THREADS=12 top`` ran in the working checkout
from 03:16 to 05:57 on commit 830336c, which holds the same flow files as
commit 1672a71: the tree stage, its repair and the shift-mode hold repair,
global routing with the trunk's guides, detailed routing, the ECO stage
with all its sessions, the finish and the GDS. The top's floorplan and
placement, and every stage of the partition, were carried by content hash
from the fourteenth pass (commit 9d76aaf's build; the partition of ``make
THREADS=4 quarter``). ``make -j2 signoff THREADS=12
SIGNOFF_FLAGS=--release`` then ran at 06:03 in a clean clone of commit
1672a71 with ``build`` linked to the same folder: it found every stage up
to date and ran the partition's sign-off, the top's sign-off, the own
reports, the scan flush, the four-state check and the hand-off (section
7).

5 Tree stage, routing and ECO
=============================

The tree stage put the trunk's row at y = 60.519 um (1.377 um below the
first choice, clear of 186 strap pieces on M6). Its balancing read the
four partition clock pins at 286.2 to 288.3 ps at SS on the placement
estimates (2.1 ps apart). Its sizing rounds ended with two far clock loads
chained (4 buffers), as on the fourteenth pass.

Global routing before the guides gave the figures of section 2. The
guides session then guided 14 trunk nets along the row and left the five
upright nets to the router; the trunk's guides came to 915 um on M6 and
85 um on M5 (the port buffer's rising leg, 59 um, and the legs into the
pins), against 180 um on M5 after the router's repairs.

Detailed routing (12 threads) ended with 0 violations after 7 iterations
(37,430 after the first, then 5,681, 4,367, 86, 9, 9 and 0), in 49.6 min
at a peak of 33.2 GB.

.. list-table:: The routed top before the ECO, the flow's own extraction at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fourteenth pass
     - Fifteenth pass
   * - Partition clock pins
     - 288.9 to 305.7 ps after global routing (16.8 ps apart)
     - 278.5, 278.8, 279.8 and 283.5 ps (``u_quarter3``, ``0``, ``1``,
       ``2``), **5.0 ps apart**
   * - All sinks
     -
     - 465.9 to 552.3 ps (86.5 ps)
   * - Clock pins over 55 ps at SS (ECO's extraction session)
     - 112 of 31,063, worst 100.2 ps
     - 113 of 31,062, worst 87.4 ps at ``u_apb/stage_table[311]``

The pins were read by ``report_trunk_clock`` of ``flow/tree.tcl`` on
``detail_route.odb`` with the ECO's extraction (``eco_before.spef``) at
SS, in a session of its own.

The ECO stage (12 threads) resized 17 clock drivers, split 8 and delayed
9 clock gates, added 890 shift-mode hold buffers, then 185 buffers of the
electrical repair, 7 of setup and 6 of hold in the functional session. It
routed every signal net again: 0 violations after 5 iterations (38,096,
5,523, 4,092, 125, 0), 51.7 min, a peak of 36.3 GB. The flavour sessions
gave two clock gates the LVT flavour (``u_packetizer2/g_skid[8]``,
``u_packetizer3/g_skid[10]``, 55.0 and 55.1 ps at SS), one cell the RVT
flavour for shift hold and 82 cells the LVT flavour for setup; 25 of
31,079 clock pins read over 55 ps at SS after the routing, the worst the
tap delay buffer ``clk_tap_gates_3_1_74/A`` at 67.4 ps. The last session,
``eco_skew.tcl``, set its bound from the partitions' latest register
through the views, 542.5 ps at SS, found 61 top sinks before 462.5 ps
(the earliest at 458.7 ps) and moved 8 clock cells to RVT, against 271 on
the fourteenth pass. The finish reads setup +10.25 ps at SS and hold
+2.93 ps at FF, and three pins over the 320 ps slew limit at SS, all on
one net (section 8).

6 The project's own reports
===========================

All ran inside the ``make signoff`` of section 4, on the final netlists
and extracted parasitics of both levels.

.. list-table:: Own reports, fifteenth pass
   :header-rows: 1
   :widths: 30 12 58

   * - Report
     - Verdict
     - Figures
   * - Clock latency and skew (``make report-clocks``)
     - PASS
     - partition clock pins 278.9, 279.9, 283.8 and 278.6 ps at SS, spread
       5.1 ps against 15 ps (FF 4.9 ps, not judged); all sinks 463.8 to
       558.6 ps at SS, skew 94.9 ps; FF 280.0 to 357.3 ps, 77.3 ps
   * - Flat timing (``make report-flat``)
     - PASS
     - setup +10.3 ps at SS, hold +2.9 ps at FF, both modes; 0 failing
       endpoints
   * - Clock-path slew (``make report-slew``)
     - PASS
     - top 67.4 ps at SS, 64.9 ps at TT, 64.2 ps at FF at
       ``clk_tap_gates_3_1_74/A``; partitions 63.9 ps at SS; 0 pins over
       70 ps in every corner and mode
   * - Area (``make report-area``)
     - PASS
     - top hold buffers 6.38% (10,446 cells); partition 2.10%; no SLVT
   * - Scan flush
     - PASS
     - top: seven ``clk`` chains of 5,204 and 5,205 flops and the ``pclk``
       chain of 1,062, 0 errors; partition: four chains, 0 errors
   * - Four-state check
     - PASS
     - 0 unknown, 12 reads checked
   * - Hand-off
     - PASS
     - ``HANDOFF CHECK: PASS``

7 Sign-off
==========

Both sign-off runs are those of the ``make signoff`` of section 4, with
the release bars.

- Partition: **SIGNOFF PASS**, 29 checks, setup +23.0 ps, hold +4.1 ps,
  record 14 of 14.
- Top: **SIGNOFF FAIL**, 29 passed, ``electrical`` failed; not applicable:
  frozen, antenna, rebuilt, faults. Slack 45 of 45 (setup +10.3 ps at SS,
  hold +2.9 ps at FF), clocks 16 of 16 (clock pin slew at TT 49.2 ps),
  IR drop VDD 2.12% and VSS 2.11% at 282.7 mW, DRC, LVS, routing (0 opens,
  0 shorts), record 19 of 19 with the renewed figures.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2026 s
           fail slew/func/SS: 3 pins over; worst u_crossbar/wire29282/A 0.3448 ns (at most 0.32), u_crossbar/g_haul[2].u_beat.stage[475]$_DFF_P_/SI 0.3236 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst u_crossbar/wire29282/A 0.3448 ns (at most 0.32), u_crossbar/g_haul[2].u_beat.stage[475]$_DFF_P_/SI 0.3236 ns (at most 0.32)
   SIGNOFF FAIL dongola_roi (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` therefore exited with a failure; the hand-off after it
passed.

8 Failed, open or unchecked
===========================

- The top's electrical check: three pins over 320 ps at SS, all on net
  ``u_crossbar/_0948_``, driven by the SDFHx1
  ``u_crossbar/g_haul[2].u_beat.q[127]`` (QN 323.3 ps, 24.5 fF). The
  repeater ``u_crossbar/wire29282`` was added by the ECO's electrical
  repair (it is not in ``detail_route.odb``) on a 42 um placement
  estimate; the ECO's incremental global routing then guided the net from
  (469, 62) down to y = 24 um and back up to (504, 56), about 130 um of
  guides on M2 to M5. No session checks the electrical limits on the
  ECO's routed wires. The likely mend, an electrical check and repair on
  the ECO's extraction before the finish, was not written or run in this
  pass; the miss stands in ``signoff/pending``.
- The guides session's own estimate: the routes that global routing
  restores from the new guides gave five guided nets no wire delay, so
  the spread after global routing is given only before the guides (10.8
  ps) and on the routed wires (5.0 ps with the flow's extraction before
  the ECO, 5.1 ps in flat timing of the final layout).
- The tap delay buffer ``clk_tap_gates_3_1_74/A`` reads 67.4 ps at SS,
  2.6 ps inside the clock-path limit; the ECO leaves tap buffers as
  placed.
- No ECO script became unused: ``eco_skew.tcl`` still runs (8 cells).

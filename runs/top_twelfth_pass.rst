.. ==========================================================================
.. top_twelfth_pass.rst : the top rebuilt from its floorplan and signed off
.. ==========================================================================

=======================================================================
Run record: the top's twelfth pass, rebuilt from its floorplan
=======================================================================

1 Purpose
=========

The eleventh pass (runs/top_eleventh_pass.rst) left the top one item short
of sign-off, setup at SS by -3.0 ps on two input paths from ``scan_in``,
and the own reports short on flat setup (-18.4 ps on the same paths), the
hand-off's port budgets, and clock-path slew (89.4 ps at a split copy's
input, 81.2 ps at SS at ``clk_trunk_east_9/A``, 71.0 ps in each
partition). This record gives the clean-checkout ``make signoff`` of the
flow that addresses all of them, rebuilt from the top's floorplan since
the partition's views changed.

2 Changes
=========

.. list-table:: Changes since the eleventh pass's build
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - d29787b
     - Partition ECO: clock drivers whose loads see more than 65 ps at SS
       on the routed wires take the next size, in sessions of their own
       before the repairs (section 9 of the eleventh pass's record).
   * - 1812d50
     - Top ECO: the functional sessions raise each input's maximum delay
       by 30 ps; the scan enable's hold margin in both shift-mode
       sessions; chains before splits; the shift constraints in the
       ECO's stamp.
   * - baf266a, 357894d
     - Top tree: a trunk buffer at least every 70 um (100 um before):
       seven buffers to each partition's clock pin instead of five, legs
       of 66.1 and 47.6 um instead of 88.1 and 95.2 um.
   * - 2d57e8b
     - Top ECO: the driver of a split clock buffer's input takes the size
       that the doubled load needs; delay buffers after a clock gate are
       as strong as the gate (review finding 8.2); the input margins keep
       the constraints' reference register, so that the minimum input
       delays stay as the constraints set them.
   * - 9dcd11d
     - Top ECO: the functional sessions print the reference register's
       arrival and the registers' mean at SS (review finding 9.10);
       design review section 9.

3 Commands and build
====================

The pass was built by ``make`` in a clean clone of the repository, with
``build`` pointing at a build folder of its own. That folder first held
copies of the partition's complete build from ``make THREADS=4 quarter``
on commit d29787b (section 9 of the eleventh pass's record; its stages
hash the same on this pass's commits, so ``make`` ran none of them), and
the top's synthesis from the release build (unchanged RTL). The top ran
from its floorplan, since its floorplan stage hashes the partition's
views:

.. code-block:: sh

   make build/dongola_roi/detail_route.odb THREADS=12
   make -j2 signoff THREADS=10 SIGNOFF_FLAGS=--release

The first command started on commit baf266a. The clone was moved
forward to commits 2d57e8b, 357894d, 9dcd11d and
cecdd77 while the first command ran, each before the first stage whose
inputs it changes (the tree settings' comment of 357894d before the tree
stage started, the ECO's files before the ECO), and the second command
ran on commit cecdd77 with a clean working tree. The first command
printed ``inputs changed`` for each top stage from ``floorplan`` to
``detail_route`` and for no partition stage; the second for the top's
``eco`` and ``finish`` alone.

4 Tree and global routing
=========================

The trunk has seven buffers to each partition's clock pin (five in the
release build, whose stages the eleventh pass carried). Its figures at
the tree stage, on placement estimates, and at the end of global
routing, on the router's estimates, with those of the release build:

.. list-table:: Top clock and timing before detailed routing (SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release build (eleventh pass)
     - Twelfth pass
   * - Partition clock pins, tree stage
     - 260.0 to 261.5 ps
     - 286.5 to 288.6 ps (2.1 ps apart)
   * - All sinks, tree stage
     - 423.5 to 521.3 ps (97.8 ps)
     - 441.1 to 547.6 ps (106.4 ps)
   * - Partition clock pins, global routing
     - not recorded
     - 294.2 to 301.3 ps (7.1 ps apart)
   * - All sinks, global routing
     - 437.2 to 539.3 ps (102.1 ps)
     - 457.9 to 560.3 ps (102.4 ps)
   * - Clock pins over 70 ps, global routing
     - not recorded
     - 5, worst 113.2 ps at ``wire14222/A`` (a ``pclk`` wire repeater)
   * - Setup and hold after the tree's repair
     - not recorded
     - +8.45 ps, -0.52 ps
   * - Setup and hold, global routing (after its repairs)
     - not recorded
     - +14.77 ps, -3.32 ps (one endpoint, ``g_haul[2].u_window_haul.q[10]``)
   * - Global routing overflow
     - 0
     - 0

Detailed routing (12 threads) took 47 min, at most 33.0 GB, with 37,302
violations after the first iteration, then 5,926, 4,276, 130, 12, 8, 8
and 0 after the eighth; 1,078,856 um of wire and 1,098,589 vias.

The stage times: floorplan to ``tapcell`` 1 min, ``pdn`` 3 min, ``place``
18 min, ``scan_stitch`` and ``detail_place`` 8 min, ``cts`` 6 min,
``cts_repair`` 2 min, ``shift_hold`` 2 min, ``global_route`` 9 min.

5 The top's ECO stage
=====================

.. list-table:: The ECO's sessions on the twelfth pass's routed top (10 threads)
   :header-rows: 1
   :widths: 25 12 63

   * - Session
     - Time
     - Changes
   * - ``eco_extract.tcl``
     - 3 min
     - 35 clock drivers over 60 ps at SS (31 resized, 4 split); 1 split buffer's feed resized (``u_packetizer1/u_out_gate``, ICGx1 to ICGx2; three other feeds saw 11.2 to 41.7 ps, under 60 ps once scaled); 1 wire repeater given a chain (``wire14225``, 1 BUFx8 to ``u_counter_sync.stage1[74]``, 93.3 um); 10 clock gates given delay buffers (BUFx4; 2 after seven record gates, 1 after ``g_record[3]`` and two ``u_issue`` sequencer gates); latest sink 555.3 ps at SS through the views
   * - ``eco_clock.tcl``
     - 1.5 min
     - 116 nets changed
   * - ``eco_shift.tcl``
     - 4 min
     - hold uncertainty 18 ps at the 4 partition clock pins and 20 ps at the clock pins of 1,509 registers behind the inputs, the scan enable's minimum delay at -10 ps counted from the constraints' register; 708 endpoints under their margins, 36 hold buffers (eleventh pass: 735 and 687); 1,298 nets changed
   * - ``eco.tcl``
     - 55 min
     - inputs counted from ``u_packetizer1/g_skid[11].entry[7]`` at 509.2 ps at SS (registers' mean 474.0 ps), maximum delays of 574 inputs raised by 30 ps; 155 slew violations, 173 buffers; 6 setup endpoints, 3 buffers and 5 cells resized, setup -23.1 to +6.4 ps on the session's wires; 57 hold endpoints, 4 hold buffers, hold +5.0 ps; 1,875 nets touched, 94,538 routed again, 38,384 violations after the first iteration, then 5,691, 4,454, 108, 1 and 0 after the sixth; at most 35.1 GB
   * - ``eco_flavour_shift.tcl``
     - 3 min
     - shift mode, hold -1.1 ps with the margins, 1 cell to RVT, +3.6 ps
   * - ``eco_flavour.tcl``
     - 2 min
     - functional mode, setup -5.6 ps with the input margin, 26 cells to LVT, +6.1 ps; hold +4.2 ps
   * - ``finish``, GDS
     - 3 min
     - setup +11.1 ps at SS, hold +4.2 ps at FF on the flow's extraction

6 Sign-off runs
===============

Inside ``make signoff``, the partition's ``signoff run
signoff/roi_quarter.toml --release -j 10`` ran beside the top's ECO, and
the top's ``signoff run signoff/dongola_roi.toml --release -j 10`` took
95 min (the last check, routing, at 5,674 s).

- Partition: **SIGNOFF PASS**, 29 checks passed; frozen, antenna,
  rebuilt, levels and faults not applicable; record 14 of 14.
- Top: **SIGNOFF PASS**, 30 checks passed; frozen, antenna, rebuilt and
  faults not applicable; record 19 of 19 within 2% of runs/signoff.csv.

.. list-table:: Sign-off figures, eleventh and twelfth passes
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Eleventh pass
     - Twelfth pass
   * - Top setup at SS, functional mode
     - -3.0 ps, ``scan_in[4]`` to ``u_station0/slice_align[0]`` SI, **miss**
     - +11.1 ps, ``u_issue/issue_partition[0]`` to ``u_issue/cmd_beat[60]``
   * - Top hold at FF, both modes
     - +1.7 ps
     - +4.3 ps, ``u_station2/slice_align[104]`` to ``u_station2/pix_data[104]``
   * - Top output hold at FF; removal at FF, shift mode
     - passes
     - +31.9 ps; +18.7 ps from ``presetn``
   * - Top clock pin slew at TT
     - 58.9 ps
     - 56.0 ps, 0 of 26,573 pins over 60 ps
   * - Port skew of ``clk`` at SS, functional mode
     - 17.1 ps
     - 20.7 ps (limit 50 ps)
   * - Static IR drop, top
     - VDD 2.12%, VSS 2.11%
     - VDD 2.12% (14.8 mV), VSS 2.11% (14.8 mV)
   * - Top power at TT (each partition at its own bench's 55.65 mW)
     - 282.8 mW
     - 282.7 mW
   * - Top slew at SS against 320 ps
     - 269.3 ps
     - 276.1 ps, 0 pins over
   * - DRC, routing, traced LVS, top
     - pass
     - pass; 0 router violations, 0 opens of 96,428 nets
   * - Partition setup at SS, hold at FF
     - +11.5 ps, +4.9 ps (release build's partition)
     - +23.0 ps, +4.1 ps
   * - Top cell area
     - 16,717 um2
     - 16,690 um2

7 The project's own reports
===========================

``make signoff`` ran them on the final netlists and extracted parasitics
of both levels, with the partitions' copies flat in the top.

.. list-table:: Own reports, twelfth pass
   :header-rows: 1
   :widths: 26 14 60

   * - Report
     - Result
     - Figures
   * - Clock latency and skew (``make report-clocks``)
     - PASS
     - SS: 36,471 sinks from 485.5 to 566.3 ps, skew 80.8 ps (eleventh pass 460.8 to 550.3 ps, 89.4 ps); partition clock pins 285.2 to 291.6 ps, 6.4 ps apart; FF: 290.4 to 362.7 ps, skew 72.3 ps; every bank group within its lead
   * - Flat timing (``make report-flat``)
     - PASS
     - functional mode: setup +11.1 ps at SS, hold +9.0 ps at SS and +3.9 ps at FF; shift mode: setup +413.3 ps at SS, hold +3.9 ps at FF; every endpoint timed (eleventh pass: setup -18.4 ps)
   * - Clock-path slew against the constraints' 70 ps (``make report-slew``)
     - **FAIL**
     - at SS in both modes, 70.0 ps at ``wire14222/A`` (slack -0.0 ps), the first repeater on the ``pclk`` port's net, 72 um from the pin and driven by the constraints' driving cell (BUFx2) alone; the report prints each group's worst pin only, so the other top pins read 70.0 ps or less; the partitions' worst is 63.9 ps at SS; at TT the top's worst is 56.0 ps, at FF 56.1 ps (eleventh pass: 89.4 ps at SS at a split copy's input, 81.2 ps at ``clk_trunk_east_9/A``, 71.0 ps in each partition)
   * - Area (``make report-area``)
     - PASS
     - top hold buffers 6.18% of standard-cell area (10,107 cells; eleventh pass 6.39%); partition 2.10% (418 cells); no SLVT cell
   * - Scan flush of the final netlists
     - PASS
     - the top's eight chains and the partition's four, 0 errors
   * - Four-state reset check
     - PASS
     - 0 unknown outputs

The hand-off (``make handoff`` inside ``make signoff``) wrote both
levels' views and reports and gave **HANDOFF CHECK PASS**: the port
budgets pass at every corner in both modes (eleventh pass: ``scan_in``
and ``out_ready`` failed at SS), and the phase of ``clk`` is 483.2, 365.3
and 298.3 ps at SS, TT and FF (eleventh pass 464.5, 353.4 and 290.0 ps),
that of ``pclk`` 311.7, 228.0 and 181.2 ps.

``make signoff`` took 180 min from the start of the ECO and exited with
status 2, since the clock-path slew report failed.

8 The eleventh pass's misses
============================

.. list-table:: The eleventh pass's misses on this pass
   :header-rows: 1
   :widths: 30 30 40

   * - Miss
     - Change
     - Twelfth pass
   * - Sign-off setup at SS from ``scan_in``, -3.0 ps
     - 30 ps input setup margin in the ECO's functional sessions, counted from the constraints' register (commits 1812d50, 2d57e8b)
     - +11.1 ps at SS; the input paths are no longer the worst
   * - Flat setup at SS, -18.4 ps; hand-off budgets of ``scan_in`` and ``out_ready``
     - the same
     - +11.1 ps; budgets pass
   * - Clock-path slew at a split copy's input behind an ICGx1, 89.4 ps
     - the split buffer's feed resized (commit 2d57e8b)
     - the same gate, now ICGx2, drives the buffer and its copy; its pins read 70.0 ps or less, since the top's worst pin at SS is ``wire14222/A``
   * - Clock-path slew at ``clk_trunk_east_9/A``, 81.2 ps at SS
     - trunk legs of at most 70 um (commit baf266a)
     - the trunk's pins read 70.0 ps or less, for the same reason; the partitions' clock pins 6.4 ps apart, latest sink 566.3 ps at SS
   * - Partition clock-path slew, 71.0 ps
     - the partition's ECO sizes its clock drivers (commit d29787b)
     - 63.9 ps in each copy

One new miss comes in its place: ``wire14222/A`` at 70.0 ps at SS. In
the eleventh pass the top's worst clock-path slew was elsewhere, and this
pin's figure was not printed, since the report gives the worst pin of
each group. Global routing's repair put ``wire14222`` (BUFx6f) 72 um from
the ``pclk`` pin, at (68.4, 13.5) um against the pin at (0.1, 9.7) um,
and the net from the pin to it has the constraints' driving cell (BUFx2)
and no other driver; the ECO's clock sizing and chains start at cells,
not at ports, so they pass over it. A buffer beside the pin, as the tree
stage puts at a clock port named in ``port_clock_buffers`` (the top's
``clk`` has its trunk's port buffer), takes that wire from the driving
cell; this needs the tree stage and every stage after it, and has not
been built.

9 Failed, open or unchecked
===========================

- The clock-path slew report misses at one pin (section 8), so the
  closure's clock targets are not all met and ``make signoff`` exits with
  a failure; the miss stands in ``signoff/pending``.
- The latest sink at SS is 566.3 ps against the specification's 600 ps
  and the plan's 520 ps (review finding 9.1): the longer trunk added
  about 16 ps to it.
- Hold at FF is +4.3 ps at sign-off and +3.9 ps in flat timing; the
  review's concern of added pessimism on paths between the top and the
  partitions (finding 9.4) did not cost hold on this pass.
- The review's conditional faults 9.5, 9.6 and 9.10 did not arise on this
  pass: no split buffer's feed was left over the limit, and the
  constraints' register lay 35.2 ps after the registers' mean at SS.
- The partition was not rebuilt; its build is that of ``make THREADS=4
  quarter`` on commit d29787b (section 9 of the eleventh pass's record),
  which hashes the same on this pass's commits.
- No ``--record`` run was made: the record check passed 19 of 19 against
  runs/signoff.csv as it stands.
- ``make ci`` passed in a clean clone of commit 2d57e8b (.ci/run with an
  empty home folder, 837 s); the later commits change the ECO's log
  lines, the documents and the pending list only.

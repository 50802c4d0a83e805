.. ==========================================================================
.. top_fourteenth_pass.rst : both levels rebuilt with the clock slew mend
.. ==========================================================================

=======================================================================
Run record: the fourteenth pass, the clock slew mend
=======================================================================

1 Purpose
=========

On the thirteenth pass (``runs/top_thirteenth_pass.rst``) the top missed
two clock slew limits, and its sign-off run gave no verdict:

- the own clock-path slew report, 107.5 ps at SS against the constraints'
  70 ps at the input of a ``pclk`` leaf buffer's copy 168 um from its
  driver;
- sign-off's clock pin slew at TT, 68.7 ps against 60 ps at 11 registers
  below ``u_issue/g_stream[0].u_sequencer/u_active_gate``, whose branch
  the ECO had resized against its loads' slew before routing every net
  again.

This pass mends both causes in the flow and lays both levels out again
from the same RTL. The build folder was empty, so every stage of both
levels ran.

2 Changes
=========

.. list-table:: Changes since the thirteenth pass's build
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 5783fc3
     - Top tree stage (``flow/trunk.tcl``): a split buffer's copy stands
       halfway between the buffer and the loads that it takes, no longer
       at their centre; after the sizing rounds, each clock load more than
       70 um from its driver and over 45 ps at SS on the placement
       estimates takes a chain of BUFx8 cells whose wires are at most 70 um
       long, and the sizing runs again. The top's ECO chains far loads of
       every clock buffer and gate, no longer only of wire repeaters, with
       loads near each other on one chain; its clock limit is 55 ps at SS
       (sign-off's 60 ps at TT less 5 ps for the ECO's new routing). The
       flavour session gives RVT clock gates whose loads miss that limit on
       the routed wires the LVT flavour. The clock-path slew report counts
       the pins over their limit and names the worst ten of each group. The
       partition's tree stages no longer hash ``flow/trunk.tcl``, which they
       do not read. The route iterations' comment in the top's tree settings
       is corrected.
   * - 78d260e
     - The ECO's extraction session lists the clock pins over 55 ps at SS
       on the routed wires before it chooses.
   * - 1a8a587
     - The ECO splits a clock buffer that it would resize when the wire
       makes more than half of its worst load's slew, and a clock gate that
       it resizes takes the LVT flavour of the new size.

The RTL, constraints and sign-off files are those of the thirteenth pass.

3 Commands and build
====================

.. code-block:: sh

   make THREADS=4 quarter
   signoff run signoff/roi_quarter.toml --release --out build/signoff/roi_quarter -j 3
   make THREADS=12 top
   signoff run signoff/dongola_roi.toml --release --record --out build/signoff/dongola_roi -j 11
   make -k -j2 reports own-scan own-xcheck-netlist OWN_SCAN_STAGE=final OWN_XCHECK_STAGE=final THREADS=2
   make handoff

``make THREADS=4 quarter`` ran from 15:21 to 16:36 on the flow of commit
5783fc3's partition files, which the mend leaves as they were (the
partition's ECO sources ``flow/dongola_roi/eco_clock.tcl``, whose changed
chain procedure it does not call). Its final report reads setup +23.0 ps
and hold +4.1 ps, the thirteenth pass's figures. Its release run gave
**SIGNOFF PASS**, 29 checks passed, record 14 of 14, in 14 min.

``make THREADS=12 top`` ran its floorplan at 16:36 and its tree stage at
17:02 on commit 5783fc3; its ECO stage was stopped after its extraction
session at 18:28 and started again on commit 1a8a587 (section 5). A trial
build of the top on the partition's placed views (``BUILD_ROOT=build/trial
VIEW_SOURCE=detail_place``, 4 threads) ran the new tree stage first, at
15:48, to see that it ran; its figures are not used here.

4 Tree stage and global routing
===============================

The sizing rounds of the tree stage sized up 154 clock drivers and split
80 in six rounds. The pass for far clock loads then found two, each fed
through a chain of two BUFx8 cells:

.. code-block:: text

   clock reach, pass 1: 1 loads of clknet_1_0__leaf_pclk_regs up to 87.0 um away, 53.2 ps at SS, on a chain of 2
   clock reach, pass 1: 1 loads of net14010 up to 82.5 um away, 53.0 ps at SS, on a chain of 2
   clock loads over 70 um and 45 ps, pass 1: 2 chains, 4 buffers
   clock drivers over 60 ps, pass 1, round 0: 0 sized up, 0 split
   clock loads over 70 um and 45 ps, pass 2: 0 chains, 0 buffers

The first load is the one whose copy read 112.9 ps at global routing on
the thirteenth pass, on the same net.

.. list-table:: Top clock and timing at global routing (SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Thirteenth pass
     - Fourteenth pass
   * - Partition clock pins, first routing
     - 298.5 to 308.5 ps
     - 298.6 to 327.8 ps
   * - Partition clock pins, after the repairs
     - 290.3 to 295.6 ps (5.3 ps apart)
     - 288.9 to 305.7 ps (16.8 ps apart)
   * - All sinks, after the repairs
     - 477.7 to 577.1 ps (99.5 ps)
     - 476.2 to 564.7 ps (88.4 ps)
   * - Clock pins over 70 ps, after the repairs
     - 10, worst 115.9 ps at ``clkbuf_leaf_15_pclk_regs_split_81/A``
     - 7, worst 91.3 ps at ``u_apb/stage_table[311]`` CLK
   * - Trunk guides on M5, after the repairs
     - 112 um
     - 182 um
   * - Setup and hold, after the repairs
     - +2.49 ps, -5.03 ps
     - +10.15 ps, +2.43 ps
   * - Overflow
     - 0
     - 0

The trunk took 70 um more of M5 than on the thirteenth pass, and the east
partitions' pins came 9 to 17 ps after the west ones; the flat skew over
all sinks stayed within the 100 ps limit. Detailed routing (12 threads)
took 47.7 min, at most 32.6 GB, with 36,693 violations after the first
iteration, then 5,537, 4,130, 63, 13, 12, 12 and 0 after the eighth;
1,082,324 vias.

5 The top's ECO stage
=====================

The first start of the ECO stage (commit 78d260e) was stopped after its
extraction session, which listed 112 of 31,063 clock pins over 55 ps at
SS on the routed wires. The worst were ``pclk`` registers
``u_apb/stage_table[306..316]`` at up to 100.2 ps, on a leaf whose
BUFx12f drove 29.7 ps: its 14 registers lie 1 to 32 um away, but the
routed net's wire (4.0 kOhm and 19.2 fF in all) made the slew. The leaf of
``u_issue/g_stream[0].u_sequencer``'s active registers, the thirteenth
pass's miss, read 58.8 ps at SS at registers 33 to 58 um from a BUFx12f
that drove 25.2 ps. The list chose to resize that buffer, which leaves
the wire as it is, so commit 1a8a587 splits such buffers, and the stage
was started again. Its sessions (12 threads):

.. list-table:: The ECO's sessions on the fourteenth pass's routed top
   :header-rows: 1
   :widths: 25 75

   * - Session
     - Changes
   * - ``eco_extract.tcl``
     - 112 clock pins over 55 ps at SS; 26 clock drivers chosen (the two
       tap delay buffers ``clk_tap_gates_3_1_73`` and ``_4_1_67``, placed
       by design, left as they are at 66.5 and 58.9 ps); two of the
       resizes made splits, the seven clock gates resized took the LVT
       flavour; no far load over 70 um; 11 clock gates given a delay
       buffer; latest sink 560.6 ps at SS through the views
   * - ``eco_clock.tcl``
     - 20 clock drivers resized, 6 split, 11 gates delayed, 84 nets changed
   * - ``eco_shift.tcl``
     - hold uncertainty 18 ps at the 4 partition clock pins and 20 ps at
       the clock pins of 1,510 registers behind the inputs; 1,150
       shift-mode hold endpoints, 805 hold buffers; 1,590 nets changed
   * - ``eco.tcl``
     - 150 slew violations, 171 buffers; 23 setup endpoints, 15 cells
       resized; 53 hold buffers; 2,135 nets touched, 94,014 routed again,
       37,104 violations after the first iteration, then 5,467, 4,187, 82,
       11, 11 and 0 after the seventh (49.8 min, at most 38.1 GB)
   * - ``eco_flavour_shift.tcl``
     - 27 clock pins over 55 ps at SS on the routed wires, the worst
       ``clk_trunk_east_12/A`` at 67.1 ps and the worst register or gate
       ``u_apb/g_entry[2].u_rows_gate.u_icg`` CLK at 59.5 ps; one RVT clock
       gate, ``u_packetizer1/g_skid[8].u_gate.u_icg`` (55.9 ps), to LVT;
       shift-mode hold +1.0 ps on the flow's extraction, no cell swapped
   * - ``eco_flavour.tcl``
     - 10 cells to LVT for setup; 25 clock pins over 55 ps at SS
   * - ``finish``, GDS (first)
     - setup +8.1 ps at SS, hold +3.6 ps at FF on the flow's extraction
       (shift mode: setup +426.2 ps, hold +8.0 ps)
   * - ``eco_skew.tcl`` (commit 9d76aaf)
     - latest partition register 564.0 ps at SS through the slow views,
       top sinks to start at 484.0 ps; 2,048 top sinks earlier, the
       earliest 461.1 ps; 271 clock cells to RVT in three rounds (two
       taken back for slew); no top sink left before 484.0 ps; 25 clock
       pins over 55 ps at SS, as before; setup +8.1 ps, hold +3.6 ps
   * - ``finish``, GDS (again)
     - setup +8.1 ps at SS, hold +3.6 ps at FF on the flow's extraction
       (shift mode: setup +426.2 ps, hold +8.0 ps)

Every split, chain and flavour change of the ECO thus stood on the routed
wires that the ECO read, and the flavour session read every clock pin
again on the wires of the ECO's own routing.

The session ``eco_skew.tcl`` came after the first own clock report
(section 6): flat timing of both levels read 118.9 ps of skew at SS over
all sinks on the first finish, from 461.1 ps at a register below
``u_packetizer0/g_skid[1].u_gate.u_icg``, which the ECO had resized from
ICGx2 (RVT) to ICGx4 (LVT), to 579.9 ps at a ``u_quarter2`` register. A
trial of the session on a copy of the database, with a target of 488.0 ps,
swapped 478 cells and left hold at +2.6 ps; the committed margin gives
484.0 ps, 4 ps inside the limit against flat timing's latest sink. The
session was added as the ECO stage's last script and run on the stage's
database by hand, with the stage's stamp renewed first; its other
sessions are unchanged and repeat exactly at 12 threads, so a full run of
the stage gives the same database. ``make THREADS=12 top`` then ran
``finish`` and the GDS again from 20:36.

6 The project's own reports
===========================

On the first finish (before ``eco_skew.tcl``), ``make -k -j2 reports``
gave:

.. list-table:: Own reports, first finish of the fourteenth pass
   :header-rows: 1
   :widths: 30 14 56

   * - Report
     - Result
     - Figures
   * - Clock latency and skew (``make report-clocks``)
     - **FAIL**
     - SS: 36,472 sinks from 461.1 to 579.9 ps, skew 118.9 ps; top
       registers 461.1 to 554.3 ps; partition clock pins 280.6, 284.7,
       305.2 and 297.2 ps
   * - Area (``make report-area``)
     - PASS
     - no SLVT cell

That run was stopped once the skew miss was read, with the other reports
not ended, and the top's sign-off run on that layout was stopped after
its first checks (lock, size, design, structure, bench, coverage and equiv
had passed). Both ran again on the second finish (sections 6.1 and 7).

6.1 Second finish
-----------------

``make -k -j2 reports own-scan own-xcheck-netlist OWN_SCAN_STAGE=final
OWN_XCHECK_STAGE=final THREADS=2`` started at 20:43 on the second finish,
on the final netlists and extracted parasitics of both levels, with the
partitions' copies flat in the top:

.. list-table:: Own reports, fourteenth pass (second finish)
   :header-rows: 1
   :widths: 26 14 60

   * - Report
     - Result
     - Figures
   * - Clock latency and skew (``make report-clocks``)
     - PASS
     - SS: 36,472 sinks from 484.0 to 579.9 ps, skew 96.0 ps (thirteenth
       pass 78.5 ps), the earliest ``u_packetizer1/g_skid[3].entry[96]``,
       the latest a ``u_quarter2`` bank register; FF: 288.9 to 374.3 ps,
       skew 85.3 ps
   * - Flat timing (``make report-flat``)
     - PASS
     - functional mode: setup +8.1 ps at SS, hold +18.8 ps at SS and
       +1.8 ps at FF; shift mode: setup +426.2 ps at SS, hold +1.8 ps at
       FF; 0 failing endpoints (thirteenth pass: setup +8.4 ps, hold
       +2.3 ps)
   * - Clock-path slew against the constraints' 70 ps (``make report-slew``)
     - PASS
     - top: 67.1 ps at SS, 63.5 ps at TT and 63.0 ps at FF at
       ``clk_trunk_east_12/A``, 0 pins over their limit in each of the six
       corner and mode runs; partitions 63.9 ps at SS at
       ``clkbuf_4_10_0_u_extractor0/coarse_clock/A`` (thirteenth pass:
       107.5 ps at SS, a miss)
   * - Area (``make report-area``)
     - PASS
     - top hold buffers 6.16% of standard-cell area (10,061 cells;
       thirteenth pass 5.84%); no SLVT cell
   * - Four-state reset check (``make own-xcheck-netlist``)
     - PASS
     - 0 unknown outputs, 12 reads checked
   * - Scan flush of the final netlists (``make own-scan``)
     - partition PASS; top not ended
     - partition: 4 chains, 0 errors; the top's flush had not ended when
       this record was last written

7 Sign-off run of the top
=========================

``signoff run signoff/dongola_roi.toml --release --out
build/signoff/dongola_roi -j 11`` started at 20:43 on the second finish,
with the sign-off files of commit 9d76aaf and the partition's files of
section 3. Its verdict:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 3442, recorded as 3440 (within 0.02)
   SIGNOFF FAIL dongola_roi (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the layout passed: lock, size, design, structure, bench,
coverage, equiv, rtl, gatesim, mutants, placement, grid, crossings,
electrical, parasitics, corners, slack (45 of 45), power, LVS, DRC,
exceptions, constrained, clocks (16 of 16), sdc, macros, IR, routing,
levels and goals. Its figures: setup +8.1 ps at SS and hold +3.6 ps at FF
in both modes; clock pin slew at TT 54.1 ps (thirteenth pass 68.7 ps, a
miss); IR drop 2.12% (14.8 mV) at 282.6 mW; 1,065,472 um of wire.

The one miss is the record: the functional constraints' excepted
endpoints count 3,442 against 3,440 in ``runs/signoff.csv``, whose top
figures date from the tenth pass; the counter crossing's core reset flag
(commit 33a81ed) added its two false-path endpoints. A release run cannot
renew the record (sign-off refuses ``--record`` with ``--release``), and
``signoff run signoff/dongola_roi.toml --record --only constrained`` was
started after it to renew that figure; the whole release run was not
repeated in this session. So the top is not signed off on this pass.

8 Failed, open or unchecked
===========================

- The top's release run gives SIGNOFF FAIL on the record alone
  (excepted endpoints 3,442 against 3,440 recorded); the whole release run
  was not repeated after the record's renewal (section 7).
- The top's scan flush of the second finish had not ended.
- The trunk took 182 um of guides on M5 against 112 um on the
  thirteenth pass, and the east partitions' clock pins came 17 to 25 ps
  after the west ones at SS: 280.6 to 305.2 ps in flat timing, 24.6 ps
  apart, which misses the plan's target of 15 ps between the four pins
  (the sign-off limit on port skew, 50 ps, is another figure). The flat skew limit holds through
  ``eco_skew.tcl``, which slows the top's early branches towards them;
  the trunk's detour itself was not looked into on this pass.
- The two tap delay buffers ``clk_tap_gates_3_1_74`` and ``_4_1_68``
  read 65.1 and 58.3 ps at SS at their inputs after the ECO; the ECO
  leaves the trunk's, taps' and port's buffers as placed by design.
- No script or patch of an earlier ECO became unused on this pass: every
  ECO script of the top is in the stage's list.

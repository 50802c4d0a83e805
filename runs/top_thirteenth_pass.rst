.. ==========================================================================
.. top_thirteenth_pass.rst : both levels rebuilt for the counter crossing
.. ==========================================================================

=======================================================================
Run record: the thirteenth pass, both levels rebuilt
=======================================================================

1 Purpose
=========

A core reset cleared the Gray register of the counter crossing in one
``clk`` cycle, so a ``pclk`` edge within the bits' spread could take a
word part old and part new, and a counter could read a value that it never
held (FRAMES at 5, Gray 0b111, read as 7). The mended ``table_crossing``
changes the top's RTL, so the top was laid out again from synthesis. The
build folder was empty, so the partition was built again too, from
unchanged sources. The pass also carries the fix of the twelfth pass's one
miss, a buffer beside the ``pclk`` pin.

2 Changes
=========

.. list-table:: Changes since the twelfth pass's build
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 33a81ed
     - ``table_crossing``: a core reset flag, registered from the
       synchronised core reset and synchronised into ``pclk``. The Gray
       words hold in the flag's first cycle and clear from its second, and
       the ``pclk`` copy loads 0 while the synchronised flag is high. The
       functional constraints bound the flag like the Gray bits (1,000 ps),
       and sign-off's crossing entries name it.
   * - 066215a
     - Top tree: a buffer beside the ``pclk`` pin (``port_clock_buffers``).
   * - 62bcb0b
     - The counter crossing bench (``make unit-crossing``) and its failing
       case (``make unit-crossing-fails``), verification plan section 3.4.
   * - 6990145, 0e18b76
     - Top global routing: up to 30 congestion iterations a round, and M6
       and M7 derated by 0.1 instead of 0.25 (section 4).

3 Commands and build
====================

The build folder was empty at the start, and every stage of both levels
ran:

.. code-block:: sh

   make THREADS=4 quarter
   make THREADS=12 top
   make -j3 signoff-dongola_roi reports own-scan own-xcheck-netlist \
        OWN_SCAN_STAGE=final OWN_XCHECK_STAGE=final THREADS=12 SIGNOFF_FLAGS=--release
   make handoff

``make THREADS=4 quarter`` ran on commit 09b9ddd and took 95 min. Its
``synth.v`` and every later stage hash the same on this pass's commits,
since no partition source changed. The partition's final report reads
setup +22.99 ps and hold +4.11 ps, as the twelfth pass's partition (``make
THREADS=4 quarter`` on commit d29787b). Its release run, ``signoff run
signoff/roi_quarter.toml --release -j 3``, gave **SIGNOFF PASS**, 29
checks passed, record 14 of 14.

The top ran three times from its tree stage, as section 4 gives. The last
run started on commit 0e18b76 and built every top stage from the tree on,
from 00:06 to 02:38 (2 h 32 min). ``make signoff`` was not run as one
command, so as to leave out a second partition run and to start the
hand-off beside the sign-off run.

4 Global routing
================

The first run (commit 33a81ed, 10 congestion iterations a round, M6 and
M7 derated by 0.25) routed with no overflow before the repairs, after the
router had taken the non-default rule off one trunk net. After the
repairs, the second routing kept 522 overflows, 513 of them on M6 along
``clk_trunk_east_14_clock`` at y = 56 um, and that trunk net detoured over
M5:

.. code-block:: text

   clock: u_quarter0 pin 293.7 ps, slew 10.1 ps, registers 481.0 to 552.7 ps
   clock: u_quarter2 pin 350.7 ps, slew 11.8 ps, registers 538.1 to 609.7 ps
   clock: all sinks 481.0 to 609.7 ps, skew 128.6 ps
   worst slack max -79.40
   worst slack min -20.04

Its detailed routing was stopped after 10 minutes. A fresh routing of the
same database with up to 30 iterations ended with no overflow after 7,
so the second run (commit 6990145) allowed 30. Its first routing had no
overflow, but the trunk still detoured (294 um of trunk guides on M5
against 114 um on a straight trunk, ``u_quarter2``'s pin at 341.5 ps
against 292.4 ps for ``u_quarter1``), and it was stopped during the
repairs.

The east trunk runs on M6 at y = 61.83 um, just above the VDD strap at
61.50 to 61.79 um, so its routing cells have little M6 left, and the
thirteenth pass's tap delay nets (five of ``clk_tap_registers_6_0``) took
what there was. Three trial routings of the tree stage's database, each
with up to 30 iterations, gave these trunk guides on M5 (the sum of the
longer sides of its guide boxes, which counts each buffer's stubs too):

.. table:: Trunk guides on M5 by derating of M5 to M7

   ========================  =============  ==========
   Derating M5, M6, M7       Trunk on M5    Overflow
   ========================  =============  ==========
   0.25, 0.25, 0.25          162 um         0
   0.25, 0.1, 0.1            112 um         0
   0.1, 0.1, 0.1             212 um         0
   ========================  =============  ==========

The third run (commit 0e18b76) derates M6 and M7 by 0.1. Its figures on
the router's estimates:

.. list-table:: Top clock and timing at global routing (SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Twelfth pass
     - Thirteenth pass
   * - Partition clock pins, first routing
     - not recorded
     - 298.5 to 308.5 ps (10.0 ps apart)
   * - Partition clock pins, after the repairs
     - 294.2 to 301.3 ps (7.1 ps apart)
     - 290.3 to 295.6 ps (5.3 ps apart)
   * - All sinks, after the repairs
     - 457.9 to 560.3 ps (102.4 ps)
     - 477.7 to 577.1 ps (99.5 ps)
   * - Clock pins over 70 ps, after the repairs
     - 5, worst 113.2 ps at ``wire14222/A``
     - 10, worst 115.9 ps at ``clkbuf_leaf_15_pclk_regs_split_81/A``
   * - Setup and hold, after the repairs
     - +14.77 ps, -3.32 ps
     - +2.49 ps, -5.03 ps
   * - Overflow
     - 0
     - 0

Detailed routing (12 threads) took 46 min, at most 33.3 GB, with 36,870
violations after the first iteration, then 5,847, 4,262, 122 and 0 after
the fifth; 1,062,342 um of wire and 1,086,923 vias. A clean clone's ``make
ci`` (``.ci/run``, empty home folder) ran beside it on commit 0e18b76 and
passed in 1,044 s.

5 The top's ECO stage
=====================

.. list-table:: The ECO's sessions on the thirteenth pass's routed top (12 threads)
   :header-rows: 1
   :widths: 25 12 63

   * - Session
     - Time
     - Changes
   * - ``eco_extract.tcl``
     - 3 min
     - 37 clock drivers over 60 ps at SS (33 resized, 4 split, the worst
       ``clkbuf_1_0__f_pclk_regs`` at 111.0 ps); no wire repeater needed a
       chain; 16 clock gates given delay buffers; latest sink 576.0 ps at
       SS through the views
   * - ``eco_clock.tcl``, ``eco_shift.tcl``
     - 5 min
     - hold uncertainty 18 ps at the 4 partition clock pins and 20 ps at
       the clock pins of 1,510 registers behind the inputs; 860 shift-mode
       hold endpoints, 680 hold buffers (twelfth pass 36); 1,335 nets
       changed
   * - ``eco.tcl``
     - 58 min
     - inputs of ``clk`` counted from
       ``u_packetizer0/header_entry[369]`` at 515.2 ps at SS (registers'
       mean 481.5 ps), maximum delays of 574 inputs raised by 30 ps; setup
       -30.3 ps on the session's wires; 159 slew violations, 181 buffers;
       9 setup endpoints, 16 cells resized; 4 hold buffers; setup +10.4
       ps, hold +5.1 ps; 1,849 nets touched, 93,734 routed again, 37,368
       violations after the first iteration, then 5,403, 3,922, 88, 11, 4,
       4 and 0 after the eighth (48.5 min, at most 36.6 GB)
   * - ``eco_flavour_shift.tcl``
     - 4 min
     - shift mode, hold +3.0 ps, no change
   * - ``eco_flavour.tcl``
     - 2 min
     - functional mode, setup -24.5 ps with the input margin, 20 cells to
       LVT, +8.4 ps; hold +3.8 ps
   * - ``finish``, GDS
     - 4 min
     - setup +8.38 ps at SS, hold +3.77 ps at FF on the flow's extraction

6 The project's own reports
===========================

``make -j3 reports own-scan own-xcheck-netlist`` ran on the final netlists
and extracted parasitics of both levels, with the partitions' copies flat
in the top. The clock-path slew report failed, and make then started no
further job, so the top's sign-off run, which the same command was to
start, was started by hand after it (section 7), and the top's scan flush
by ``make own-scan-top OWN_SCAN_STAGE=final``.

.. list-table:: Own reports, thirteenth pass
   :header-rows: 1
   :widths: 26 14 60

   * - Report
     - Result
     - Figures
   * - Clock latency and skew (``make report-clocks``)
     - PASS
     - SS: 36,472 sinks from 485.3 to 563.8 ps, skew 78.5 ps (twelfth
       pass 485.5 to 566.3 ps, 80.8 ps); partition clock pins 282.1 to
       289.0 ps, 6.9 ps apart; FF: 292.5 to 360.7 ps, skew 68.2 ps; every
       bank group within its lead
   * - Flat timing (``make report-flat``)
     - PASS
     - functional mode: setup +8.4 ps at SS, hold +15.4 ps at SS and
       +2.3 ps at FF; shift mode: setup +436.5 ps at SS, hold +2.3 ps at
       FF; every endpoint timed (twelfth pass: setup +11.1 ps, hold
       +3.9 ps)
   * - Clock-path slew against the constraints' 70 ps (``make report-slew``)
     - **FAIL**
     - 107.5 ps at SS, 103.9 ps at TT and 103.5 ps at FF at
       ``clkbuf_leaf_15_pclk_regs_split_81/A`` (twelfth pass: 70.0 ps at
       SS at ``wire14222/A``); the partitions' worst is 63.9 ps at SS
   * - Area (``make report-area``)
     - PASS
     - top hold buffers 5.84% of standard-cell area (9,504 cells; twelfth
       pass 6.18%); partition 2.10% (418 cells); no SLVT cell
   * - Scan flush of the final netlists
     - PASS
     - the top's eight chains (seven ``clk`` chains of 5,204 and 5,205
       flops, the ``pclk`` chain of 1,062) and the partition's four, 0
       errors
   * - Four-state reset check (``make own-xcheck-netlist``)
     - PASS
     - 0 unknown outputs, 12 reads checked

The slew miss is at a copy of a ``pclk`` leaf buffer (BUFx16f) that the
repairs after the tree placed at x = 87.0 um, 168 um from its driver
``clkbuf_1_0__f_pclk_regs`` at x = 255.5 um, on net
``clknet_1_0__leaf_pclk_regs``. It read 112.9 ps at global routing in all
three runs of section 4. The ECO's clock sessions split that driver, which
leaves the long wire as it is; a repeater on the wire, or the copy placed
beside its driver, would mend it, and neither has been built. The report
prints each group's worst pin only, so whether the ``pclk`` port's wire,
which now has a buffer beside the pin, meets the limit is not printed.

The hand-off (``make handoff``, run beside the reports) gave **HANDOFF
CHECK PASS**: the port budgets pass at every corner in both modes, and the
phase of ``clk`` is 488.0, 368.5 and 300.6 ps at SS, TT and FF (twelfth
pass 483.2, 365.3 and 298.3 ps), that of ``pclk`` 300.4, 224.8 and
182.2 ps over 1,064 registers.

7 Sign-off run of the top
=========================

``signoff run signoff/dongola_roi.toml --release --out
build/signoff/dongola_roi -j 14`` started at 02:56 on commit 2ddb488,
whose sign-off files are those of commit 0e18b76. These checks passed
within the times shown (seconds from its start): lock, size, design,
structure, bench, equiv, coverage, placement, gatesim, rtl, mutants, grid
(829), crossings (1,064, with the core reset flag's new entry), LVS
(1,921), DRC (2,128), power (2,864), electrical (3,159), parasitics,
corners, slack (45 of 45 items) and macros (3,164). Antenna, rebuilt and
frozen are not applicable.

Later in the run, exceptions, constrained and sdc passed (4,865 s), and
clocks failed (4,864 s):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4864 s
     fail slew/func/TT: 68.674 ps (at most 60), u_issue/g_stream[0].u_sequencer/active_row[3]$_DFF_P_/CLK; 11 of 26576 pins over
     fail slew/shift/TT: 68.674 ps (at most 60), u_issue/g_stream[0].u_sequencer/active_row[3]$_DFF_P_/CLK; 11 of 26576 pins over

The registers are below ``u_issue/g_stream[0].u_sequencer/u_active_gate``,
whose load read 73.5 ps at SS on the routed wires before the ECO, which
sized the gate to ICGx2, split one of the branch's buffers and resized
another (section 5); the branch still misses at TT after the ECO's
routing. So the top of the thirteenth pass is not signed off. The IR drop check
passed at 5,436 s. The checks routing, levels, goals and record had not
ended when this record was written, and the run's verdict line is not recorded here. Both misses
stand in ``signoff/pending``.

8 Failed, open or unchecked
===========================

- Sign-off's clock pin slew at TT misses at 11 pins (68.7 ps against 60
  ps, section 7); the top of the current RTL is not signed off.
- The own clock-path slew report misses at one ``pclk`` pin (107.5 ps at
  SS, section 6). The twelfth pass's miss at the ``pclk`` port's wire is
  not printed any more, but whether it passes is not shown either.
- The top's sign-off checks routing, levels, goals and record had not
  ended when this record was written.
- The route iterations' comment in ``flow/dongola_roi/tree_settings.tcl``
  gives the first run's overflow and the trunk's detour together; the
  detour's cause was the M6 derating (section 4), and the comment was
  left as it is, since a change to that file reruns the top from its tree
  stage.
- The hold at FF is +2.3 ps in flat timing, against +3.9 ps on the
  twelfth pass; the shift-mode hold repair took 680 buffers (twelfth pass
  36).

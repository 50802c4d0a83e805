.. ==========================================================================
.. top_seventeenth_pass.rst : both levels rebuilt at the flow's fixed thread counts
.. ==========================================================================

=======================================================================
Run record: the seventeenth pass, both levels at fixed thread counts
=======================================================================

1 Purpose
=========

Each level's OpenROAD sessions now run at a thread count of their own,
whatever ``THREADS`` says: 4 for the partition and 12 for the top
(``FLOW_THREADS`` in the Makefile). Global placement and detailed routing
lay out a level differently at another thread count, and the sign-off
passes of the earlier records were built at these two counts. The count
is part of every OpenROAD stage's settings, so a change of it reruns the
level's stages. ``THREADS`` sets only how many sign-off and report jobs
run side by side.

This pass builds both levels from an empty build folder on a machine
that had no build, with the flow of commit c651497, and runs ``make
signoff`` in a clean clone of the same commit. The RTL, the constraints
and every flow script are those of the sixteenth pass
(``runs/top_sixteenth_pass.rst``); only the Makefile changed.

2 Commands and build
====================

.. code-block:: sh

   make quarter                                      # commit c651497, empty build folder
   make top                                          # commit c651497
   make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release   # clean clone of commit c651497

``make quarter`` ran from 09:05 to 10:29 and ``make top`` from 10:29 to
13:43, both in the working checkout, with ``build`` linked to an empty
folder. The partition's sign-off ran beside the top's build in a clean
clone of commit c651497, from 10:30 to 10:45 (``make signoff-roi_quarter
SIGNOFF_FLAGS=--release THREADS=3``; it found every stage up to date).
``make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran from 14:02
to 16:00 in the same clean clone; it found every stage up to date and ran
the partition's sign-off, the top's sign-off, the own reports, the scan
flush, the four-state check and the hand-off, and exited with 0.

3 The build against the sixteenth pass
======================================

The figures below are those of the stage logs of this build, set beside
the sixteenth pass's record and the fifteenth pass's (whose partition and
top stages up to the detailed routing the sixteenth pass carried).

.. list-table:: Stage figures, this pass against the earlier records
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - This pass
     - Earlier record
   * - Partition finish: setup at SS, hold at FF
     - +22.99 ps, +4.11 ps
     - +23.0 ps, +4.1 ps (sixteenth pass sign-off)
   * - Top detailed routing: violations after each iteration
     - 37,430, 5,681, 4,367, 86, 9, 9, 0; 55.3 min, peak 33.1 GB
     - 37,430, 5,681, 4,367, 86, 9, 9, 0; 49.6 min (fifteenth pass)
   * - Top ECO route check
     - 3 pins on 1 net, ``u_crossbar/wire29282/A`` at 311.1 ps; 1 buffer
     - the same (sixteenth pass)
   * - Top ECO detailed routing: violations after each iteration
     - 38,586, 5,431, 3,981, 120, 5, 0; 48.3 min, peak 35.4 GB
     - 38,586, 5,431, 3,981, 120, 5, 0; 45.9 min, peak 35.3 GB
       (sixteenth pass)
   * - Top ``eco_skew.tcl``
     - 63 top sinks before 462.7 ps, the earliest at 458.7 ps; 8 clock
       cells to RVT
     - the same (sixteenth pass)
   * - Top finish: setup at SS, hold at FF
     - +10.00 ps, +2.84 ps
     - +10.00 ps, +2.84 ps (sixteenth pass)

4 Sign-off
==========

- Partition, in ``make signoff``: **SIGNOFF PASS**, 29 checks, setup
  +23.0 ps at SS, hold +4.1 ps at FF, record 14 of 14 (the same in the
  earlier ``make signoff-roi_quarter`` run).
- Top: **SIGNOFF PASS**, 30 checks; not applicable: frozen, antenna,
  rebuilt, faults. Setup +10.0 ps at SS, hold +2.8 ps at FF in both
  modes; worst slew at SS 287.2 ps at ``u_crossbar/_8238_/A1`` against
  320 ps in both modes; clock pin slew at TT 48.5 ps; IR drop 2.12%
  (14.8 mV) at 282.7 mW; DRC, LVS, routing; record 19 of 19. These are
  the sixteenth pass's figures.
- Own reports in the same run, all PASS: flat timing at SS and FF in both
  modes, clock latency and skew at SS and FF, clock-path slew at every
  corner in both modes, area (top hold buffers 6.38%, 10,446 cells;
  partition 2.10%), the scan flush of both levels, the four-state check,
  the budgets of both levels, and ``HANDOFF CHECK: PASS``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2676 s
   PASS  slack        45 of 45 items passed, 2679 s
   PASS  clocks       16 of 16 items passed, 4662 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dongola_roi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Failed, open or unchecked
===========================

- A build at any other thread count lays both levels out differently and
  has not been signed off. A clean checkout's ``make signoff`` at commit
  bc69af4 built both levels at 8 threads and its top failed
  ``electrical`` in both modes: one pin over the slew limit at SS,
  ``u_crossbar/g_haul[3].u_beat.q[117]$_DFF_P_/D`` at 333.8 ps against
  320 ps. That build was not repeated here.
- That miss shows a gap in the top's ECO: its route check reads only the
  nets that the ECO touched, on their global routes, but the ECO's
  detailed routing routes every signal net again, so an untouched net can
  come out longer than on the first detailed routing, and no session
  after that routing adds or moves a cell. On this pass the worst slew at SS is
  287.2 ps, 32.8 ps inside the limit.
- The route check's 15% margin rests on one net's gap between its global
  route and its extracted wires (``runs/top_sixteenth_pass.rst``).
- The own reports' detailed figures (clock skew, clock-path slew at the
  tap delay buffer) were not read one by one on this pass; only their
  verdicts and the area figures were. The sixteenth pass's record gives
  them for the same layout.

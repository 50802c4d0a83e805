.. ==========================================================================
.. top_sixth_pass.rst : the top's sixth and seventh passes, closure flow
.. ==========================================================================

=======================================================
Run record: the top's sixth and seventh passes, closure
=======================================================

1 Purpose
=========

The fifth pass of the top routed clean but missed setup, hold, clock skew
and insertion, port skew, clock slew, slew on 55 pins and VSS drop
(runs/top_fifth_pass.rst). The sixth pass is the first full pass with the
closure changes, each judged before on the fifth pass's placement:

- the designed clock trunk with leaf trees below matched taps
  (runs/top_clock_trunk.rst), in the version of commit b22b9ef;
- scan chains split by clock, ending on flops that reset clears, with
  ``scan_out`` held low outside test mode (runs/scan_split.rst);
- M7 straps over each partition laid from its own edge (runs/top_ir_drop.rst);
- hold repair of both modes at global routing on the router's estimates,
  with a 12 ps margin (runs/top_eco.rst);
- ``row0_request`` registered in ``u_scheduler/u_commit`` (RTL change after
  freeze; reason: the fifth pass's -41.4 ps setup path from
  ``u_commit/state`` to ``u_builder/win_first``);
- pixel pins in bit order with bit 0 at the west end, as the requirements
  state, where the fifth pass ran slices 2 and 3 east to west.

The sixth pass keeps the partition views of the first partition pass. The
seventh pass takes the partition views of its second closure
(runs/partition_second_closure.rst, SIGNOFF PASS) and the trunk of commit
ff3ecdb, and is judged at global routing.

The sixth pass ran as ``make BUILD_ROOT=build/pass6 QUARTER=build/q6
THREADS=8``, ``build/q6`` being a copy of the first partition pass's build,
with the flow of commit 992432d up to detailed placement and of commit
b22b9ef from the clock tree on. The tree stages were started with
``-o build/pass6/dongola_roi/detail_place.odb``, because b22b9ef changes
``flow/platform.tcl``, which every stage's stamp reads, while the change
only affects the trunk's estimate, which no stage before the tree uses.
The seventh pass ran the same way in ``build/pass7`` on ``build/q7``, a copy
of the partition's second closure, at 6 threads, with the flow of commit
6367e12 to detailed placement and of commit ff3ecdb from the tree on.

2 Before routing
================

The stages before routing gave the figures below, at SS on the flow's own
estimates.

.. table:: Stages before routing, sixth and seventh passes

   ======================  ================================  ================================
   Stage                   Sixth pass                        Seventh pass
   ======================  ================================  ================================
   synthesis               74,587 cells                      74,587 cells
   scan chains             7 x 5,199 on ``clk``, 1,060 on    5,204 to 5,205 on ``clk``, 1,060
                           ``pclk``; floorplan check PASS    on ``pclk``; floorplan check PASS
   detailed placement      setup +9.9 ps, hold -20.9 ps,     setup +18.2 ps, hold -10.2 ps,
                           72% utilization                   72% utilization
   clock tree              pins 255.1 to 256.1 ps, sinks     pins 262.4 to 263.9 ps, sinks
                           423.0 to 496.9 ps (74.0 ps),      449.8 to 523.8 ps (74.0 ps),
                           28 clock pins over 70 ps          1 clock pin over 70 ps
   ``cts_repair``          setup +5.4 ps, hold +1.5 ps,      setup +5.8 ps, hold -2.0 ps
                           516 hold buffers
   ``shift_hold``          shift hold +4.7 ps                shift hold +4.9 ps
   ======================  ================================  ================================

3 Global routing
================

Global routing left no overflow in either pass (18.3% of the resources
used, M7 3.2%). On the router's estimates each pass then repaired slew,
setup and hold of both modes and routed every net again. The clock figures
come from the stage's own report of the trunk.

.. table:: End of global routing, at SS on the router's estimates

   ==========================  ==========================  ==========================  ===================
   Figure                      Sixth pass                  Seventh pass                Fifth pass
   ==========================  ==========================  ==========================  ===================
   overflow                    0                           0                           0
   setup WNS (TNS)             -9.7 ps (-17.4 ps)          +3.9 ps (0)                 -9.2 ps
   hold WNS, functional        +0.3 ps                     +0.9 ps                     -26.4 ps
   hold buffers at this stage  25                          2,267                       none
   partition clock pins        257.0 to 266.9 ps           263.7 to 274.9 ps           not measured
   all sinks (skew)            430.7 to 507.6 ps (76.9)    451.1 to 534.7 ps (83.7)    not measured
   top registers' mean         480.4 ps                    497.3 ps                    not measured
   stream buffers              492.6 to 498.2 ps           477.3 to 480.8 ps           not measured
   clock pins over 70 ps       127, worst 118.9 ps         6, worst 113.9 ps           not measured
   ==========================  ==========================  ==========================  ===================

In the sixth pass the hold repair found 3,266 endpoints within its 12 ps
margin and inserted 25 hold buffers before it stopped on setup (RSZ-0064),
so the margin is not held at every endpoint. The seventh pass's repair
inserted 2,267. At the first routing, before the repairs, the seventh
pass's partition pins spread over 22.7 ps (255.8 to 278.5 ps), the west
pins later, and 8.1 ps less after the second routing; the trunk's guides
lie on M6 (915 um) and M5 (223 um), as its estimate assumes.

4 Detailed routing
==================

The sixth pass's detailed routing (8 threads) left 37,928 violations after
iteration 0 and 5,717 after iteration 1, about 30 minutes an iteration
while other runs shared the machine. It was stopped during iteration 2, at
21:25, in favour of the seventh pass, which meets setup and hold on the
router's estimates and holds the partition views that pass their own
sign-off; two top detailed routings do not fit in memory together. The
sixth pass therefore has no routed database.

The seventh pass's detailed routing ran with 12 threads from its global
routing and ended clean after 8 iterations in 48.5 minutes (peak 32.8 GB):

.. table:: Router violations after each iteration, seventh pass

   =========  ======  =====  =====  ===  ===  ===  ===  ===
   Iteration  0       1      2      3    4    5    6    7
   =========  ======  =====  =====  ===  ===  ===  ===  ===
   Count      37,124  5,663  4,327  132  6    1    1    0
   =========  ======  =====  =====  ===  ===  ===  ===  ===

The finish stage's own report on the extracted parasitics gives setup
-31.8 ps at SS (TNS -51.0 ps) and hold -7.6 ps at FF. The worst setup path
runs from ``u_issue/issue_west_index[3]`` to ``u_issue/cmd_beat[55]``: the
launch register's clock arrives at 498.8 ps and the capture register's at
415.2 ps, and an OR3x1 on the way drives 20.8 fF with 329 ps of slew. The
worst hold path ends at ``wd_in[126]`` of the stream buffer of
``u_packetizer0``, whose 50 ps input hold the buffer's clock, 30 ps after
the launching register's at FF, does not cover. Both want the routed ECO,
which is still off at the top.

5 Sign-off and own reports of the seventh pass
==============================================

Sign-off ran on the routed seventh pass as ``signoff run
signoff/dongola_roi.toml -D top=build/pass7/dongola_roi -D
quarter=build/roi_quarter`` in four parts, ``--only timing`` (7 threads),
``layout`` (4), ``logic`` (2) and ``function,project`` (2), side by side
from 22:30. ``build/roi_quarter`` then held the partition's second closure,
whose own run (``build/signoff/roi_quarter_c2``) gave SIGNOFF PASS. The
decks part (DRC and LVS) did not run. Each part's verdict is FAIL or
PARTIAL by itself; the table gives the checks.

.. table:: Sign-off checks of the seventh pass

   ============================  =========  ===================================================
   Check                         Result     Figure
   ============================  =========  ===================================================
   slack, setup func SS          fail       -31.8 ps, 2 of 54,672 endpoints
   slack, hold func and shift    fail       -7.6 ps at FF, 6 endpoints (stream buffer write data)
   slack, output hold            pass       (fifth pass: ``scan_out`` -60.1 ps at FF)
   clocks, port skew             pass       (fifth pass: 72.5 ps at SS)
   clocks, clock pin slew at TT  fail       65.0 ps against 60 ps at 5 of 26,573 pins
   sdc, constrained, exceptions  pass
   electrical                    open       34 slew pins over 320 ps at SS, worst 373 ps
   ir                            pass       VSS 1.92% (13.4 mV), VDD 1.93% (13.5 mV), 262.6 mW
   levels                        pass       the partition's own run passes
   size, structure, equiv,       pass
   crossings, rtl
   gatesim, bench, coverage,     pass       31.26 pixels per cycle
   mutants, design, lock
   placement, grid, power,       pass
   macros, routing, parasitics,
   corners
   goals                         error      die area not measured in that part; the layout
                                            part measured 176,370 um2 against 180,000
   record                        open       no whole recorded run
   ============================  =========  ===================================================

The checks ``ir``, ``levels``, the output hold and the port skew failed only on pending
rows under which nothing failed any more, and those rows are gone from the
pending list.

The project's own reports on the same database:

.. table:: Own reports of the seventh pass

   ===================================  =========================================================
   Report                               Result
   ===================================  =========================================================
   ``make report-clocks``, SS           PASS: sinks 462.4 to 553.6 ps (skew 91.2 ps); partition
                                        pins 266.3 to 277.2 ps; partitions' registers 510.0 to
                                        553.6 ps, banks 25.5 to 43.0 ps ahead of them; top
                                        registers 462.4 to 529.8 ps; stream buffers 14.1 to
                                        20.3 ps ahead
   ``make report-clocks``, FF           PASS: sinks 278.7 to 361.5 ps (skew 82.8 ps)
   ``make report-slew``                 PASS: 66.0 ps at SS at the top, 27.4 ps in the partitions
   ``make report-area``                 PASS: hold buffers 5.28% of the top's cell area
   ``make report-flat``                 FAIL: setup -31.8 ps at SS, hold -7.6 ps at FF in both
                                        modes; hold +14.1 ps at SS
   ``own-xcheck-netlist`` (final)       PASS: 0 unknown, ``scan_out`` known after reset
   ``own-scan-top`` (final)             PASS: all 8 chains shift and capture, 0 errors
   ``make handoff``                     HANDOFF CHECK PASS; budgets pass for every port group
                                        but the ``pclk`` scan chain's, which show no path
   ===================================  =========================================================

6 What failed or went unchecked
===============================

- The seventh pass was signed off in parts and without the decks part, so
  it has no DRC or LVS and no whole recorded run.
- ``make BUILD_ROOT=build/pass7 ... -o build/pass7/dongola_roi/detail_place.odb
  build/pass7/dongola_roi/final.gds`` began to rebuild the seventh pass from
  its floorplan, since a later flow commit changed ``flow/platform.tcl``,
  which every stage's stamp reads, and ``-o`` did not keep make from
  following that chain. It was stopped in the tap cell stage, and the
  routing stages ran with the commands that make prints; the global
  routing database was not touched.

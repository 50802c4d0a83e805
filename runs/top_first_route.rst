.. ==========================================================================
.. top_first_route.rst : the top's fourth pass, mirrored east partitions
.. ==========================================================================

===========================================================
Run record: the top's fourth pass, mirrored east partitions
===========================================================

1 Purpose
=========

The third pass of the top (``dongola_roi``) left 16,935 global routing
overflows in the band under partition 2 and stopped in the electrical
repair on routed estimates (runs/top_tree_and_route.rst). This pass
changes the floorplan where the overflow was, leaves the repairs on routed
estimates out at the top, and takes the top from the floorplan to GDS and
sign-off, however dirty, so that the remaining work is read from reports.

Every figure below comes from ``make THREADS=8 build/dongola_roi/final.odb``
with the flow of commit 01eefbf (build of 26 December from 03:15), unless a
section names another run. The partition views are those of its first pass
(section 2).

2 Partition rebuilt
===================

``make BUILD_ROOT=build/qverify THREADS=8`` rebuilt the partition from its
synthesized netlist with the flow of commit 01eefbf (the new routing
setting leaves its stage's commands unchanged at the partition). Its
``final.def``, ``final.v``, LEF and three Liberty views have the same md5
sums as the first pass's, and its ``final.spef`` differs only in its
``*DATE`` line. The partition's sign-off figures of its first pass
(runs/first_full_pass.rst, section 2.2) therefore stand for this flow.

3 Floorplan: east partitions mirrored
=====================================

Each partition has its read ports (``rd_*``, 278 pins from x = 81.2 um of
its own 182.3 um) at the east end of its south edge. With all four in R0,
the read data of partitions 2 and 3 crossed the whole pin row of
partition 2 on its way west to the centre column, and the band under
partition 2 overflowed while the band under partition 1 did not
(runs/top_tree_and_route.rst, section 5). Partitions 2 and 3 now stand
mirrored in x (MY), half an M5 pitch (0.024 um) west, so that their pins
stay on the top's tracks; the top's pixel pins of each slice lie straight
under the partition's own pins (the floorplan document, section 3). The
floorplan check accepts that arrangement and rejects an unmirrored east
partition and a pixel pin out of line (``make check-floorplan-top-fails``,
run once on this pass's placement: both faults found).

4 Clock tree and repairs
========================

The tree stages ran unchanged from the third pass (commit 605b2ee) on the
new placement. Figures at SS for setup and FF for hold, with placement
estimates of the wires.

.. table:: Stages before routing

   ============================  ==============================  ===============================
   Stage                         Fourth pass                     Third pass
   ============================  ==============================  ===============================
   detailed placement            setup 0.0 ps, hold -20.9 ps,    setup 0.0 ps, hold -21.0 ps
                                 81% utilization
   clock tree                    free registers 490.5 ps mean;   472 ps first measure
                                 gates within 61.8 ps after
                                 5 rounds; 24,081 flops of 28
                                 runs put in clock-leaf order
   ``cts_repair``                setup -68.0 ps (TNS -216.2 ps,  setup -49.8 ps (TNS -108.9 ps),
                                 230 endpoints before repair),   hold +2.3 ps
                                 hold +1.8 ps; 5,421 hold
                                 endpoints before repair
   hold buffers                  4,019 + 3,630 (``shift_hold``)  1,737 + 3,577
   ``shift_hold``                hold +4.2 ps                    hold +3.8 ps
   ============================  ==============================  ===============================

The partitions' clock pins hang on the two first-level nets of the tree
(``clknet_1_0_3_clk_regs`` and ``clknet_1_1_3_clk_regs``), chosen by
arrival at 213.6 to 215.2 ps for registers at 490.5 ps and the partition's
240.8 ps inside. The worst setup endpoints after ``cts_repair`` are the
clock-gate enables of ``u_packetizer1`` (-63.9 and -44.9 ps); the -68.0 ps
of the worst slack is a scan input in the ``pclk`` group, which the
functional mode of sign-off does not time (scan enable held at 0).

5 Global routing
================

.. table:: Global routing overflow by layer (10 congestion iterations)

   =====  =================  =================
   Layer  Fourth pass        Third pass
   =====  =================  =================
   M2     3,552              8,668
   M3     395                1,447
   M4     2,676              5,022
   M5     77                 315
   M6     734                1,443
   M7     28                 40
   All    7,462              16,935
   =====  =================  =================

Mirroring halved the overflow. What is left lies in two narrow bands of the
south band, under the east end of partition 1 and the west end of
partition 2, where each partition's read ports come down
(``runs/dongola_roi_congestion.png``, drawn by ``flow/congestion_map.py``
from this pass's congestion report). The top runs no repair on routed
estimates (``route_repairs`` empty), so the stage took 9 min.

On the router's estimates the top misses setup by 357.5 ps and hold by
234.4 ps; on placement estimates the same checkpoint read +56.1 ps on the
worst endpoint (``u_issue/cmd_mask[2]``). A session on ``global_route.odb``
(outside the flow) traced the difference to long wires:

- The two first-level tree nets carry the partitions' clock buffers up to
  260 um from their drivers (half perimeter 266.8 and 267.7 um, 5 pins
  each); the routed estimate gives 446 to 646 ps of slew at their loads
  and 144.8 ps on one wire that placement put at 56.2 ps. The launch clock
  of the worst path arrives 200 ps after its capture clock there.
- The data path's repair buffers drive long wires: one of 23.5 ps at
  placement reads 124.4 ps with 375 ps of slew on the router's estimate.
- 33 clock buffer inputs see more than 150 ps of slew on the router's
  estimate, among them a leaf net of 180 um (``clknet_6_53__leaf_clk_regs``)
  that feeds three stream buffers' clock buffers.


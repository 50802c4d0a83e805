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

6 Detailed routing
==================

``detailed_route`` ran on the 7,462-overflow guides with 8 threads and the
top's ``route_end_iter`` of 16, under which the router runs iterations 0 to
16, with up to 29.9 GB of memory.

.. table:: Violations after each iteration

   =========  ==========  ========
   Iteration  Violations  Time
   =========  ==========  ========
   0          76,979      27.0 min
   1          18,016      28.0 min
   2          13,711      20.4 min
   3          3,571       13.3 min
   4          2,607       7.3 min
   5          2,104       7.1 min
   6          2,000       5.2 min
   7          1,952       4.4 min
   8          1,821       9.5 min
   9          1,720       10.3 min
   10         1,636       18.8 min
   11         1,485       13.6 min
   12         1,405       16.9 min
   13         1,298       26.1 min
   14         1,280       41.9 min, most of it on one thread
   15         1,243       33.8 min
   16         1,214       81.5 min
   =========  ==========  ========

A trial route of the third pass's database (16,935 overflows, 6 threads,
outside the flow) had 95,044 violations at 80% of its first iteration and
26 GB of memory when it was stopped, to leave the memory to this pass.

7 Trial: bounded clock wires
============================

A trial outside the flow (a copy of the flow with a clock-wire bound, from
this pass's ``detail_place.odb``, 6 threads) ran ``repair_clock_nets
-max_wire_length 60`` after the tree builder, after the gate groups were
hung and after the partitions' clock pins were hung, and chose each
partition's tree net by its arrival plus 45 ps for every 60 um of wire to
the pin.

.. table:: Bounded clock wires against this pass

   ==============================  ==================  ==================
   Figure                          This pass           Trial
   ==============================  ==================  ==================
   repeaters added                 none                61 + 21 + 22
   free registers, mean at SS      490.5 ps            550.3 ps
   partition clock pins at SS      (not measured)      348.4 to 394.8 ps,
                                                       target 309.5 ps
   ``cts_repair`` setup            -68.0 ps            -111.4 ps
                                   (TNS -216.2 ps)     (TNS -1,921.3 ps)
   ``cts_repair`` hold             +1.8 ps             +1.2 ps
   global routing overflow         7,462               7,471
   setup, router's estimates       -357.5 ps           -401.5 ps
   hold, router's estimates        -234.4 ps           -102.3 ps
   ==============================  ==================  ==================

Bounding the clock wires took 132 ps off the hold miss on routed estimates
but put every register 60 ps later and left the setup miss on the same
endpoints (``u_issue/cmd_mask``), whose data wires the router's estimate
makes three to five times slower than placement's.

A second trial added a bound of 100 um on data wires to the electrical
repairs (``repair_design -max_wire_length 100`` at placement, after scan
stitching and on the tree) and ran from this pass's ``pdn.odb`` to global
routing: ``cts_repair`` setup -134.0 ps (TNS -2,521.5 ps), hold +2.0 ps;
hold buffers 4,459 + 4,021; 7,446 overflows; setup -384.3 ps and hold
-103.9 ps on the router's estimates. Its worst path (``u_issue/cmd_emit[1]``)
still has an inverter (INVx2) driving 28.9 fF with 206.5 ps of delay and
an AND2x2 driving 35.9 fF on the router's estimate, and its launch clock
arrives 133 ps after its capture clock: the router's wires around the
congested bands are longer than any bound that placement can see. Neither
trial is in the flow.

8 Routed top: first figures
===========================

Detailed routing ended at 10:14 after iteration 16 with 1,214 violations
(6 h 5 min in all). The make run went on: ``eco`` is off at the top, so
``finish`` took the routed database as it was (fillers, final netlist,
OpenRCX parasitics), and the GDS followed (``make THREADS=8
build/dongola_roi/final.gds``). Then ``make report-flat`` and ``make
report-clocks`` ran on both levels' final netlists, with each partition's
SPEF by instance path; both fail their limits (figures in ps):

.. table:: Flat timing of the routed top (``flow/reports/flat_timing.tcl``)

   ======  ======  ==================================  ================================
   Mode    Corner  Setup                               Hold
   ======  ======  ==================================  ================================
   func    SS      WNS -381.5, TNS -32,673.3,          WNS -126.5, 614 endpoints
                   538 endpoints (``u_issue/cmd_*``)
   func    FF      WNS +35.5                           WNS -132.4, TNS -50,250.4,
                                                       1,886 endpoints
   shift   SS      met                                 WNS -126.5, 333 endpoints
   shift   FF      met                                 WNS -132.4, 934 endpoints
   ======  ======  ==================================  ================================

The worst hold endpoints are ``u_station3/capture_data`` and the crossbar's
third haul. The partitions' clock pins arrive at 363.2 to 427.7 ps at SS,
against the plan's budget of 230 ps (section 5: their buffers hang on the
long first-level nets).

.. table:: Clock latency of ``clk`` on the routed top (``flow/reports/clock_tree.tcl``)

   =====================  ========================  ========================
   Group                  SS, min to max (skew)     FF, min to max (skew)
   =====================  ========================  ========================
   partition registers    558.5 to 681.6 (57.7 in   375.3 to 480.7 (45.5 in
                          each)                     each)
   top registers          573.3 to 875.0 (301.8)    381.5 to 651.3 (269.8)
   top stream buffers     716.2 to 797.6 (81.3)     494.0 to 565.1 (71.1)
   all sinks              558.5 to 875.0 (316.6)    375.3 to 651.3 (275.9)
   =====================  ========================  ========================

Against the 600 ps insertion and 100 ps skew limits, every group at SS and
the top's registers at FF miss. The ``finish`` stage's own report agrees on
setup (-381.5 ps at SS) and reads hold at -123.7 ps.

Not run on this database by the time of this record: ``signoff run`` on the
top (a run of its timing checks had started), ``make report-slew`` and
``report-area``, and the scan flush of the final netlists.

9 Next steps
============

1. The top repairs only on placement estimates, which read 300 to 400 ps
   better than the router's on its long wires. Its long data wires need
   buffers before routing (a wire length bound in the electrical repair at
   placement, or setup repair alone on routed estimates), judged at global
   routing before the next detailed route.
2. The partitions' clock pins need wires of their own from near the root,
   with repeaters (section 7), and the top's tree, at 490 to 550 ps to its
   registers before routing, leaves little of the 600 ps insertion limit
   once the partitions' 240.8 ps are added: a shallower tree from a root
   at the band's centre.
3. The 7,462 overflows left lie where the read ports come down; the
   capture registers there are packed at the top's density of 0.75.
   Padding or a lower density in those two bands is the next floorplan
   step, again judged at global routing.
4. Detailed routing from this guide took about four hours at 8 threads;
   the next pass starts it only with no overflow.

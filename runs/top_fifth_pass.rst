.. ==========================================================================
.. top_fifth_pass.rst : the top's fifth pass, taller band
.. ==========================================================================

=============================================
Run record: the top's fifth pass, taller band
=============================================

1 Purpose
=========

The fourth pass of the top routed with 1,214 violations, all at the two
edges of the centre column under the partitions, after global routing had
left 7,462 overflows there (runs/top_first_route.rst, runs/top_signoff.rst).
This pass changes what sign-off and the traces of the fourth pass pointed
to, and judges the changes at global routing before detailed routing
starts:

- The band is 63.45 um high in place of 39.15 um. The partitions block M1
  to M6 and the top routes no signal above M7, so every east-west wire
  between the band and the centre column crosses one of the column's edges
  below the partitions. At the fourth pass's global routing 1,607 nets
  crossed the west edge and 1,614 the east edge, against about 1,830
  east-west tracks after adjustment in a 39 um band (the floorplan document,
  section 3.3). The outline is now 842.886 x 209.250 um, 4.0 to 1.
- Clock wires longer than 100 um get repeaters, and each partition's clock
  pin chooses its tree net with 55 ps for each repeater on the way.
- The scan reorder keeps a buffered chain entry's driver in place, and the
  top keeps its registers through synthesis (runs/top_signoff.rst,
  sections 3 and 4).
- Global routing repairs slew and setup on its own estimates and then routes
  every net again (``route_repair_session reroute``).

Every figure below comes from ``make BUILD_ROOT=build/pass5
QUARTER=build/roi_quarter THREADS=8`` with the flow of this record's commit,
on the partition views of its first pass, unless a line names another run.
Global routing with its repairs ran once outside make, with the same
commands and 8 threads, while the same stage without repairs ran in make;
its database was then taken as the stage's result, and the stamps of the
tree stages were set to the hash of the new settings, which change only
what global routing does.

2 Before routing
================

.. table:: Stages before routing, fifth pass against fourth

   ============================  ==============================  ===============================
   Stage                         Fifth pass                      Fourth pass
   ============================  ==============================  ===============================
   synthesis                     74,582 cells                    74,610 cells
   detailed placement            setup 0.0 ps, hold -20.7 ps,    setup 0.0 ps, hold -20.9 ps,
                                 72% utilization                 81% utilization
   clock tree                    free registers 485.7 ps mean;   490.5 ps;
                                 29 + 5 + 18 clock repeaters;    no repeaters
                                 gates within 40.5 ps after
                                 3 rounds
   partition clock pins          286.0 to 352.5 ps at SS,        not measured
                                 target 253.9 ps
   ``cts_repair``                setup -16.4 ps (TNS -68.2 ps),  setup -68.0 ps (TNS -216.2 ps),
                                 hold -5.1 ps                    hold +1.8 ps
   hold buffers                  1,740 + 2,488 (``shift_hold``)  4,019 + 3,630
   ``shift_hold``                hold +3.3 ps                    hold +4.2 ps
   ============================  ==============================  ===============================

The partitions at the far ends join the tree at its root and still arrive
99 ps (partition 3) and 64 ps (partition 0) after their target, since
their clock pins lie about 330 um from the root.

3 Global routing
================

.. table:: Global routing, fifth pass against fourth

   ================================  ===================  ===================  ====================
   Figure                            Fifth, no repair     Fifth, with repair   Fourth
   ================================  ===================  ===================  ====================
   overflow                          0                    0                    7,462
   worst setup, clk                  -65.8 ps             -9.2 ps              -357.5 ps (all)
   worst setup, all groups           -76.0 ps             -57.0 ps
   TNS                               -1,782.0 ps          -239.4 ps
   worst hold                        -38.5 ps             -26.4 ps             -234.4 ps
   ================================  ===================  ===================  ====================

The taller band removes every overflow. The repair on the router's
estimates found 128 slew misses (193 buffers, 12 cells resized) and 240
setup endpoints (27 buffers, 130 cells resized), and took 25 minutes with
the second routing. The worst setup slack left in all groups is a scan
input in the ``pclk`` group, which the functional mode of sign-off does
not time; in ``clk`` the worst are ``scan_out[6]`` (-32.6 ps against its
300 ps budget) and ``u_scheduler/u_builder/win_first`` (-9.2 ps). The hold
misses are partition 1's read data into ``u_station1/capture_data``, which
global routing does not repair at the top.

4 Detailed routing and finish
=============================

Detailed routing ran from the repaired guides with 8 threads and ended
clean after iteration 7, in 71 minutes with up to 31.5 GB (the fourth pass
took 6 h 5 min and ended with 1,214 violations).

.. table:: Violations after each iteration

   =========  ============  ============
   Iteration  Fifth pass    Fourth pass
   =========  ============  ============
   0          37,171        76,979
   1          5,464         18,016
   2          4,136         13,711
   3          82            3,571
   4          8             2,607
   5          6             2,104
   6          6             2,000
   7          0             1,952
   =========  ============  ============

``eco`` is off at the top, so ``finish`` took the routed database as it was
(91,668 cells, 16,269.3 um2), and the GDS followed. The finish stage's own
report reads setup -57.1 ps (TNS -584.4 ps) and hold -65.8 ps, the hold at
``scan_out``.

An ECO stage that routes only the nets that its repairs touch was tried
three times on this database outside the flow (8 threads), none kept; the
top still has no ECO.

.. table:: ECO trials on the routed fifth pass

   ===================================  ==============================================
   Trial                                Outcome
   ===================================  ==============================================
   full global routing, then the        slew repair: 247 buffers; setup repair stopped
   incremental session, repairs         with ``GRT-0703`` (no segment of the routing
                                        connects to a pin position)
   incremental session without the      the same stop at the same place
   full routing first
   repairs outside the router, changed  repairs done (247 slew buffers, 620 hold
   cells placed with the others         buffers for 1,208 hold endpoints, setup left
   locked, wires of 1,427 changed nets  unrepaired), then 2.6 million violations at
   removed, full global routing, then   60% of the first detailed-routing iteration,
   detailed routing                     so the router does not route only the
                                        changed nets this way; stopped
   ===================================  ==============================================


5 Own reports
=============

Each ran on this pass's final netlist and parasitics with the partition's
first pass (``make REPORT_TOP_DIR=build/pass5/dongola_roi report-flat
report-clocks report-slew report-area``).

.. table:: Flat timing of both levels (``flow/reports/flat_timing.tcl``), ps

   ======  ======  ================================  ================================
   Mode    Corner  Setup                             Hold
   ======  ======  ================================  ================================
   func    SS      WNS -57.1, TNS -592.2,            WNS -57.3, 35 endpoints
                   23 endpoints
   func    FF      WNS +82.5                         WNS -64.6, TNS -7,586.8,
                                                     795 endpoints
   shift   SS      WNS +420.7                        WNS -9.5, 10 endpoints
   shift   FF      WNS +894.2                        WNS -36.6, 434 endpoints
   ======  ======  ================================  ================================

In the functional mode of these reports, which leave the scan enable free,
the worst setup endpoints are scan inputs of ``u_apb/stage_table`` behind
the lockup latches (-57.1 ps), then ``u_scheduler/u_builder/win_first``
(-41.4 ps); the worst hold endpoints are ``scan_out`` against its 300 ps
budget (-64.6 ps at FF).

.. table:: Clock latency of ``clk`` (``flow/reports/clock_tree.tcl``), ps

   =====================  ========================  ========================  ========================
   Group                  SS, fifth pass            SS, fourth pass           FF, fifth pass
   =====================  ========================  ========================  ========================
   partition registers    513.5 to 644.9            558.5 to 681.6            325.7 to 424.2
   top registers          479.5 to 644.7 (165.2)    573.3 to 875.0 (301.8)    309.6 to 425.5 (115.9)
   top stream buffers     602.6 to 630.7            716.2 to 797.6            399.1 to 414.4
   all sinks              479.5 to 644.9 (165.4)    558.5 to 875.0 (316.6)    309.6 to 425.5 (115.9)
   partition clock pins   319.2 to 393.0            363.2 to 427.7            209.4 to 262.3
   =====================  ========================  ========================  ========================

Insertion is within 600 ps at FF everywhere and at SS for partitions 1 and
2; at SS, partitions 0 and 3, whose clock pins lie farthest from the root,
reach 618.1 and 644.9 ps, and the latest top registers 644.7 ps. Skew misses 100 ps at both corners. Clock-path
slew now passes: 67.8 ps at SS and 153.6 ps at FF at worst on the top's
tree, against 227 and 320 ps (811.1 ps in the fourth pass). Hold buffers
are 4.59% of the top's standard-cell area (limit under 10%), and no cell is
SLVT.

``make OWN_XCHECK_STAGE=final own-xcheck-netlist`` on this pass's netlists
fails on ``scan_out`` as on the fourth pass (876 errors); a copy of the
testbench without that check, outside the project, passed on the same
netlists. ``make OWN_SCAN_STAGE=final own-scan-top`` flushed all eight top
chains (4,681 and 4,682 flops) and the partitions' chains through the final
netlists with no error.

6 Sign-off
==========

``signoff run signoff/dongola_roi.toml -D top=build/pass5/dongola_roi`` ran
in the same five parts as on the fourth pass (``--only timing``, ``logic``,
``layout``, ``function,project`` and ``decks``, folders
``build/signoff/p5_*``). The rows of signoff/pending that the fixes cleared
(gatesim, equiv, rtl, routing, lvs, drc) were reported as failing nothing,
and were taken out.

.. table:: Sign-off of the fifth pass against the fourth

   ============  =============================================  ==================================
   Check         Fifth pass                                     Fourth pass
   ============  =============================================  ==================================
   gatesim       pass                                           fail, rewired table bit
   equiv         pass                                           fail
   rtl           pass                                           fail, 356 registers
   structure     pass                                           fail (unlisted APB bits)
   crossings     pass                                           fail (unlisted lockup latches)
   routing       pass                                           fail, 461 shorts
   lvs           pass (traced)                                  fail, 17 shorts
   drc           pass, 357 of 1,785 windows (78 min)            fail, 11 rules
   power         264.4 mW                                       265.5 mW
   ir            VDD 2.324%; VSS 2.520%, miss                   VDD 2.594%, miss
   slack         setup -57.1 ps at SS (23 endpoints);           setup -381.5 ps (538);
                 hold -39.6 ps at FF (696), -50.7 ps in shift   hold -123.7 ps (1,832)
   clocks        port skew 72.5 ps at SS; pin slew 121.7 ps     95.6 ps; 320.0 ps
                 at TT
   electrical    55 slew pins at SS, worst 385.9 ps             1,489, worst 984.5 ps
   size          open, 69,611 cells                             open
   levels        open (the partition's run is OPEN)             open
   ============  =============================================  ==================================

The other checks pass as before: lock, design, bench (16 runs, 31.26
pixels a cycle), coverage, mutants, placement, macros, grid, corners,
parasitics, sdc, constrained, exceptions and goals. ``record`` has no row
for the top yet.

The setup misses at SS are the scan inputs of ``u_apb/stage_table`` behind
the ``pclk`` lockup latch ``scan_lockup_4_3`` (-57.1 ps) and
``u_scheduler/u_builder/win_first`` from the commit state (-41.4 ps). The
hold misses are scan hops and APB table paths at FF, which hold repair on
extracted wires would mend; the top has no ECO yet. The VSS drop lies
inside partition 2 at (560.1, 134.2) um, 0.02 points over the top's share.

7 Partition rebuilt
===================

The changed scripts (synthesis, clock tree, global routing) are shared with
the partition, whose settings leave its commands as they were.
``make BUILD_ROOT=build/qverify2 THREADS=8`` rebuilt it from its RTL with
the flow of commit 9bc4c27: its detailed-routing DEF, ``final.def``,
``final.v``, LEF and three Liberty views have the md5 sums of its first
pass, and ``final.spef`` differs only in its ``*DATE`` line. Its GDS differs
in md5 and was not compared further. The partition's sign-off of its first
pass therefore stands for this flow.

8 Next steps
============

1. Hold at FF (696 endpoints in the functional mode, 2,302 in the shift
   mode) needs repair on the extracted wires, which the top does not run
   yet (section 4). The ECO trials point to the router's incremental
   session: the net behind ``GRT-0703`` is to be found and its wires
   removed before the repairs.
2. Partitions 0 and 3 clock their registers up to 644.9 ps at SS, and
   partition 3's pin arrives 99 ps after its target, which sets the port
   skew (72.5 ps). Their clock wires from the root need faster spines, on
   upper layers with a non-default rule, with the top's registers
   balanced to them.
3. Clock pin slew at TT (121.7 ps against 60 ps) needs leaves sized to the
   typical corner's limit.
4. The VSS drop inside partition 2 (2.520%) needs a denser top grid or a
   VSS bump nearer to (560, 134) um.
5. The scan outputs' hold in the functional mode and the scan inputs
   behind the lockup latches need either repair at those ports or written
   exceptions.

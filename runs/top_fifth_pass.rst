.. ==========================================================================
.. top_fifth_pass.rst : the top's fifth pass, taller band
.. ==========================================================================

=========================================
Run record: the top's fifth pass, taller band
=========================================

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

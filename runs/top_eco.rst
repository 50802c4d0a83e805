.. ==========================================================================
.. top_eco.rst : top hold at global route and the routed ECO
.. ==========================================================================

=======================================================
Run record: top hold at global route and the routed ECO
=======================================================

1 Purpose
=========

The top's fifth pass (runs/top_fifth_pass.rst) misses hold at FF by
39.6 ps on 696 endpoints in the functional mode and by 50.7 ps on 2,302 in
the shift mode, and 55 pins exceed the 320 ps slew limit at SS (worst
385.9 ps). Global routing repaired slew and setup on the router's
estimates but not hold, and the top had no ECO after routing: three trials
stopped with ``GRT-0703`` or ran detailed routing to millions of
violations. This record covers the first part of the plan's section 13.5
for the top: hold repair at global route with a margin measured against
extraction.

Every run below used 4 threads or fewer, outside make, on copies of the
fifth pass's checkpoints (``build/pass5/dongola_roi``, flow of commit
9bc4c27, partition views of its first pass), with the stage commands that
``make -n BUILD_ROOT=... QUARTER=build/roi_quarter THREADS=4`` prints.

2 Router estimates against extraction
=====================================

The fifth pass's ``global_route.odb`` was routed again with the stage's
own settings and timed at FF on the router's estimates
(``estimate_parasitics -global_routing``), and then, in the same session
and on the same netlist, with the pass's extracted ``final.spef`` read at
both corners. Each mode ran in a session of its own, the shift mode with
``test_mode`` left free as in ``shift_hold``. Endpoints within 150 ps of
failing were listed both times and compared one by one; the difference is
the estimate's slack less the extracted slack, so a positive difference
is optimism of the estimate.

.. table:: Hold at FF on the router's estimates and on extraction, fifth pass

   ============================================  ==============  ==============
   Figure                                        func            shift
   ============================================  ==============  ==============
   worst slack, estimates                        -25.6 ps        -28.6 ps
   worst slack, extracted                        -65.8 ps        -50.7 ps
   failing endpoints, estimates                  629             615
   failing endpoints, extracted                  662             2,231
   difference, endpoints under 20 ps extracted   median 0.5,     median 0.6,
   (ports and ``u_tables`` left out)             p95 4.6,        p95 4.2,
                                                 p99 12.1 ps     p99 12.4 ps
   difference, ``u_apb`` to ``u_tables``         not timed       median 39.1,
   (``pclk`` to ``clk``)                         (exception)     p90 47.3,
                                                                 max 61.1 ps
   difference, ``scan_out`` ports                81.7 to 82.0    not timed
   ============================================  ==============  ==============

Most endpoints agree within a few picoseconds. Two groups do not:

- In the shift mode, 1,605 of the 2,231 extracted failures are data pins
  of ``u_scheduler/u_tables`` (``clk``) on paths from
  ``u_apb/stage_table`` and ``u_apb/g_entry`` (``pclk``), which the
  functional mode excludes from hold as a crossing. On ``table1[182]``
  the estimates put the ``pclk`` tree 40.4 ps later (207.6 against 167.2 ps), the data 18.3 ps
  slower (157.3 against 139.0 ps, the first net at 9.5 fF against 5.7 fF)
  and the ``clk`` tree 2.2 ps earlier: 61.0 ps in all (slack +23.9 ps on
  estimates, -37.1 ps extracted). Within one clock, the tree's errors
  cancel.
- The functional ``scan_out`` hold (a ``pclk`` lockup latch against the
  ``clk`` budget) differs by 82 ps; it belongs to the scan and APB clock
  work and is left out of the margin.

A margin is judged by what it leaves: each endpoint is taken as repaired
to the margin on the estimates, and its difference is then subtracted.

.. table:: Hold margin at global route, projected from the fifth pass

   ======  ==============  ==================  ===================
   Margin  Endpoints       Projected failures  Projected failures
           under it, func  func (6 ports)      shift (u_tables)
   ======  ==============  ==================  ===================
   0       629             430                 2,034 (1,607)
   5       1,112           218                 1,810 (1,607)
   10      2,320           87                  1,700 (1,607)
   12      2,908           68                  1,678 (1,607)
   14      6,282           56                  1,663 (1,607)
   20      24,584          23                  1,613 (1,605)
   ======  ==============  ==================  ===================

The count of endpoints under the margin jumps above 13 ps, where a large
group of scan hops sits, while the projected failures fall slowly. The
margin is therefore 12 ps, the 99th percentile of the difference near
failure, and the paths from ``pclk`` to ``clk`` get a hold uncertainty
of 60 ps (10 ps of the constraints and 50 ps for the estimates' tree
error) during the repair.

3 Hold repair at global route
=============================

``flow/global_route.tcl`` repairs hold after slew and setup on the first
routing's estimates, before the second routing, with the level's margin
(``route_hold_margin``) and, between named clocks, a larger hold
uncertainty (``route_hold_clock_uncertainty``). OpenSTA cannot take a
port delay with a reference pin off again, so a session cannot switch
from the functional constraints to the shift mode's. With
``route_shift_hold``, the functional hold exceptions (each
``set_false_path -hold`` of the SDC) come off for the repair and go back
on after it. The repair then times every hold path of the shift mode as
well, since both modes clock the same edges and give every port the same
``-min`` delay; left out are the scan enable's and the resets' own input
paths, which only the shift mode times and which passed on the fifth pass
(``shift_hold`` repairs the scan enable before routing). The partition
names none of these settings, so its commands are unchanged.

One trial ran the stage on a copy of the fifth pass's ``shift_hold.odb``
(``build/grtest2``, 2 threads, 14 min 25 s, 4.3 GB at most). A first trial
(``build/grtest``) without ``route_hold_setup_margin`` was run the same
way. An earlier one, in which the router's estimates served the hold
repair's changed nets as well, was stopped after 35 minutes in the repair:
each hold buffer had the router route the design again
(``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``),
so the stage now estimates changed nets from their placement until the
second routing.

.. code-block:: text

   [INFO RSZ-0046] Found 4972 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -53.271 | -43906.375 | u_scheduler/u_tables/table1[442]$_DFF_P_/D
       final |       0 |     219 |            0 |    +0.3% |  12.003 |   0.000 | u_station3/slice_delay[66]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 219 hold buffers.

The figures below are the stage's own reports after the second routing,
on its estimates (``reports/global_route.rpt`` and
``reports/global_route_shift_hold.rpt``, the latter with the crossings'
hold exceptions off).

.. table:: Global routing of the top, fifth pass against this flow

   ==================================  ============  ==============  ==============
   Figure (router's estimates)         Fifth pass    Hold repair     Hold repair,
                                                                     setup kept
   ==================================  ============  ==============  ==============
   overflow                            0             0               0
   hold buffers added                  0             215             219
   worst hold, functional              -26.4 ps      -10.9 ps        -2.7 ps
   worst hold, crossings timed         not reported  -10.9 ps        -2.7 ps
   worst setup, all groups             -57.0 ps      -61.7 ps        -62.5 ps
   worst setup, ``clk`` registers      -9.2 ps       -29.2 ps        -27.8 ps
   ``scan_out[6]`` setup               -32.6 ps      -24.3 ps        -27.8 ps
   TNS                                 -239.4 ps     -374.9 ps       -507.2 ps
   ==================================  ============  ==============  ==============

Hold on the estimates goes from -26.4 to -2.7 ps, and the paths from
``pclk`` to ``clk`` that only the shift mode times no longer fail on them.
Setup loses: in the first trial, hold buffers stood on the worst setup
paths (``hold27969`` on ``u_packetizer1/u_out_gate``, three on
``u_packetizer3/next_data[119]``, ``hold28682`` on
``u_crossbar/land_data[115]``). With ``route_hold_setup_margin`` of 30 ps
the hold buffers keep the setup slack that setup repair keeps, but the
second routing still ends with the registers' worst at -27.8 ps
(``u_crossbar/land_data[115]``, then ``win_last`` and ``win_first`` at
-19.1 ps) and TNS at -507.2 ps. That setup is left to the repair on
extracted wires after routing.


4 The ECO stage
===============

4.1 GRT-0703
------------

The first trial's order was run again on a copy of the fifth pass's
``detail_route.odb``, with the pass's ``final.spef`` read at both corners
and the setup repair's moves printed (``set_debug_level RSZ repair_setup
4``, ``build/diag703``, 1 thread). The router's incremental session
started, the electrical repair inserted its 247 buffers, and the setup
repair stopped on its first endpoint:

.. code-block:: text

   [DEBUG RSZ-repair_setup] LEGACY* Phase: Doing endpoint u_apb/stage_table[511]$_DFF_P_/SI (1/22) WNS = -57.060, endpoint slack = -57.060, TNS = -578.3
   [DEBUG RSZ-repair_setup] Running move sequence for driver scan_lockup_4_3/Q (cell type DLLx2_ASAP7_75t_L, fanout = 1)
   [DEBUG RSZ-repair_setup] Running move sequence for driver wire23271/Y (cell type BUFx16f_ASAP7_75t_L, fanout = 1)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The path runs from ``scan_lockup_4_3`` through the buffers ``wire13923``
and ``wire23271`` (both from the fifth pass's own repair at global route)
on the nets ``scan_lockup_4_3_q``, ``net13923`` and ``net23271``, each
with two pins and its wires. Further runs settled the cause.

.. table:: Runs on the GRT-0703 stop

   ================================================  ======================
   Run                                               Outcome
   ================================================  ======================
   wires of those three nets destroyed first         ``GRT-0703``, same move
   wires of the 227 nets that the electrical repair  ``GRT-0703``, same move
   split destroyed first
   ``repair_timing -skip_buffer_removal``            ends without error
   a driver resized, or two input pins of a routed   no error
   net swapped, inside the session
   ================================================  ======================

The net behind the stop is ``net23271`` (``wire23271`` to
``u_apb/stage_table[511]/SI``), but its wires are not the cause: the stop
comes from removing the buffer ``wire23271`` (``UnbufferMove``, the first
move of the sequence) inside the router's incremental session. The
session also builds its routes of routed nets from their wires, which
reach many scan and data pins only in another grid cell (``EST-0026
Missing route to pin``; the first 1,000 warnings name ``SE``, ``SI`` and
``D`` pins), so its estimates of routed nets are not used either.

4.2 Millions of router violations
---------------------------------

The third trial and the first two runs of this stage had detailed routing
at 229,184 to 230,392 violations after 10% of its first iteration (the
fifth pass's own routing: 1,258), growing to millions in the trial. All
of them had extracted the routed database in the same session.
``extract_parasitics`` rewrites the routed wires in the session's
database: on the partition's ``detail_route.odb``, ``write_def`` before
and after it gave 423,081 and 110,053 wire segments and 27,500 and 499
patch rectangles (``build/modetest/q2``), which is why ``finish`` writes
the database before it extracts. Router violations did not come from
the routing of the changed nets, nor from their guides: a run that took
the guides off every routed net (so that only the 4,639 unrouted nets had
any) still showed 230,392. The stage now extracts in a session of its own
(``flow/dongola_roi/eco_extract.tcl``, which writes only
``eco_before.spef``, byte for byte the same as the in-session one but for
its date), and the first routing run after that stood at 837 violations
after 10% of the first iteration.

4.3 The stage
-------------

``make`` runs ``flow/dongola_roi/eco_extract.tcl`` and then
``flow/dongola_roi/eco.tcl`` for the top (``ECO_SCRIPTS.dongola_roi``);
the partition keeps ``flow/eco.tcl``, with the same stamp as before. The
top's script:

- reads the routed database and the extracted parasitics at both corners;
- takes a record of every cell's master and place and every net's pins;
- starts the router's incremental session, in which the repairs estimate
  changed nets from their placement while unchanged nets keep their
  extraction;
- repairs slew, capacitance and fanout, then setup without buffer removal,
  then hold of both modes at the stage's hold margin (5 ps), with the
  crossings' hold exceptions off as at global route;
- legalizes with every cell that the repairs left as it was locked;
- destroys the wires of every touched net (pins changed, or a cell new,
  resized or moved), and ends the session, which routes them afresh;
- routes in detail; on ``DRT-1231`` it destroys the wires of the named
  pin's net and routes again, at most four rounds;
- leaves fill to ``finish``.

On the fifth pass the repairs found 246 slew violations (247 buffers, 6
cells resized), 22 setup endpoints (3 cells resized; the worst moved from
-57.1 to -65.8 ps on the estimates while TNS went from -578.3 to
-195.9 ps) and 2,835 hold endpoints of both modes (579 hold buffers, +0.2%
area), and 4,619 nets were touched, 2,299 of them routed before. The
session ended with every touched net guided.

4.4 Status
----------

This section describes the stage as it stood on the fifth pass. It has
since been rebuilt, routes every signal net again, and routed the seventh
pass clean; it is on for the top (runs/top_eighth_pass.rst). On the fifth
pass the stage had not routed clean, so the top's ECO stayed off
(``ECO_REPAIR.dongola_roi = 0``). Three runs on the fifth pass went as far
as detailed routing:

.. table:: Runs of the ECO stage on the fifth pass

   ===============================  ==========================================
   Run                              Outcome
   ===============================  ==========================================
   ``build/eco2``, whole stage,     837 violations after 10% of the first
   4 threads                        iteration, then ``DRT-1231`` and a stop
                                    after 22 min 51 s at 33.1 GB
   ``build/eco3``, the same         the same: 837 violations after 10%, the
   repairs written out, then        same ``DRT-1231``; stopped by hand while
   routing with the ``DRT-1231``    the router's other workers were still
   handling, 4 threads              growing past 27 GB, with 9 GB of the
                                    machine left, before the handling's
                                    second routing could start
   ===============================  ==========================================

.. code-block:: text

   [ERROR DRT-1231] Pin u_packetizer1/g_skid\[12\].entry\[30\]$_DFF_P_/SE does not have access point

The pin's net, ``net16208`` (a scan enable net), was not touched and kept
its wires. A third run (``build/eco3``, ``eco_c.tcl``: the written repairs,
``net16208``'s wires destroyed, then ``detailed_route``, 4 threads)
passed the point of the first stop:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 837 violations.
       elapsed time = 00:02:22, memory = 15364.95 (MB).
       Completing 20% with 3511 violations.
       elapsed time = 00:10:38, memory = 29255.31 (MB).

It reached 3,584 violations after 30% (the fifth pass's own routing:
1,258, 7,505 and 7,844 after 10, 20 and 30%), and then stopped on another
pin, after 4,260 violations at 40% and at 29.2 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_packetizer3/header_entry\[483\]$_DFFE_PP_/SE does not have access point

Both pins that stopped the router are scan enable pins. Destroying the
named net's wires removes one stop, but the next run meets the next pin,
about 20 minutes in, after a pin access of 11 to 15 minutes, so the
stage cannot yet route the top in one run. Whether a second
``detailed_route`` in the same session works after a ``DRT-1231`` stop, as
the stage's handling assumes, is not known; in the runs above the router
went on working for several minutes after the message and then ended the
session. The ECO's electrical repair, which frees the scan enable for the
repair, is the likely source of the changes around these pins, but this is
not shown.

5 Before and after
==================

The figures below are measured on the fifth pass and on the trial runs
named; the ECO's figures after routing are not measured yet.

.. table:: Hold and slew of the top, before and after

   =====================================  =================  =========================
   Figure                                 Fifth pass         This flow
   =====================================  =================  =========================
   hold at FF, func, sign-off             -39.6 ps (696)     not measured
   hold at FF, shift, sign-off            -50.7 ps (2,302)   not measured
   slew pins over 320 ps at SS            55 (385.9 ps)      not measured
   hold at global route, estimates        -26.4 ps           -2.7 ps (``grtest2``)
   hold repair at global route            none               219 buffers
   ECO repairs on extraction              none               579 hold and 247 slew
                                                             buffers, 9 cells resized
                                                             (``eco3``, before routing)
   =====================================  =================  =========================

6 Failed or unchecked
=====================

- No detailed routing or extraction has followed a global routing with
  this hold repair yet, so its effect on extracted hold is projected from
  the fifth pass (section 2), not measured.
- The ECO stage has not routed clean (section 4.4), so its timing, slew
  and router violations after routing are not measured, and the stage is
  off for the top.
- The scan enable's and the resets' input paths, which only the shift
  mode times, are left out of both hold repairs; they passed on the fifth
  pass.
- Setup at global route is worse than on the fifth pass (section 3), and
  the ECO's setup repair on extraction moved the worst endpoint, a scan
  input behind the ``pclk`` lockup latch, from -57.1 to -65.8 ps on its
  estimates while it cut TNS.
- The functional ``scan_out`` hold is left to the scan and APB clock work.
- The margins rest on one pass. They hold only while the clock trees and
  their estimates stay as they were; a new tree needs the measurement of
  section 2 again.

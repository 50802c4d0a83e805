.. ==========================================================================
.. first_full_pass.rst : partition and top through routing and sign-off
.. ==========================================================================

==================================
Run record: first pass to sign-off
==================================

1 Purpose
=========

The first pass takes both levels from placement through the clock tree,
routing and GDS to a full ``signoff run``, however dirty, so that the
remaining work is known from reports. It uses the flow of commit 2d199c6
(stages ``cts``, ``cts_repair``, ``shift_hold``, ``global_route``,
``detail_route``, ``eco`` and ``finish`` after detailed placement), run by
``make quarter`` and then ``make top`` with 8 threads; the top's stages
from global routing on ran with 11.

2 Partition
===========

2.1 Flow
--------

.. table:: ``roi_quarter`` by stage, flow reports (SS setup, FF hold)

   ============================  ==========  =========  ============================
   Stage                         Setup WNS   Hold WNS   Notes
   ============================  ==========  =========  ============================
   ``cts_repair``                +4.4 ps     +13.4 ps   2,577 hold buffers
   ``shift_hold``                met         +15.0 ps   32 hold buffers, shift mode
   ``global_route``              -107.1 ps   +1.8 ps    no overflow; 105 hold buffers
   routed, extracted (``eco``)   -95.4 ps    -5.2 ps    43 slew misses before repair
   ``finish`` (after the ECO)    +6.0 ps     -4.9 ps    0 router violations
   ============================  ==========  =========  ============================

Setup repair at global routing reached +31 ps, and hold repair, detailed
placement and incremental routing took it to -107 ps on the read-select
broadcast of the bank array (``bank_returning`` through four buffers to
the 1,024-bit read multiplexer). The ECO stage repaired slew (the scan
enable tree and the read-select buffers) and setup on the extracted
wires, inserted 38 hold buffers and routed every signal net again, with
no router violation left.

The partition's own insertion delay in its slow view is 240.8 ps, inside
the 280 ps of the clock budget. The area report (``flow/reports/area.tcl``
on ``final.odb``) gives a starting utilization of 52.0% and a final one of
54.2%, 16,781 standard cells of 2,445.6 um2, no SLVT cell, and 2,782 hold
buffers of 283.1 um2, which is 11.58% of standard-cell area against the
limit of 10%. Most are HB4xp67 delay cells on the banks' 1,100 input pins,
which need 50 ps of hold.

2.2 Sign-off
------------

``signoff run signoff/roi_quarter.toml`` on these views (18 minutes with
4 cores) passed 24 checks, among them drc, lvs, equiv, rtl, gatesim,
routing, electrical, crossings, constrained, exceptions, sdc, grid, ir
(0.289%, 2.02 mV) and power (51.2 mW). Setup slack at SS is +6.0 ps,
clock latency 240.7 ps and skew 51.8 ps. It missed:

- ``slack``: hold at FF, -4.9 ps at one endpoint, a bank's ``wd_in[2]``,
  in both modes;
- ``clocks``: clock pin slew at TT, 133.6 ps against 60 ps at five pins of
  one gated leaf (the read registers of ``u_bank_array``);
- ``mutants``: 24 of 30, against 26, with the top-level bench alone.

The run was repeated with ``--record`` after the partition bench was added
as an extra bench (commit 36b0a3a). It passed 25 checks, mutants among
them, and missed only ``slack`` and ``clocks`` as above; its figures are in
``runs/signoff.csv``, and the two misses stand in ``signoff/pending``.

An earlier pass, with the banks on the register leaves and 5.4 um between
the M5 straps, gave 0.585% of static drop and 102 ps of clock slew at TT;
the bank clock buffers and straps every 2.7 um removed both.

2.3 Second partition pass
--------------------------

The flow of commit 8f2a8f4 (banks clocked 40 ps ahead of their nearest
register leaf, leaf clusters of 30 um) was run on the partition alone in a
build root of its own (``make BUILD_ROOT=build/pass2``, 6 threads, 56
minutes). Hold repair after the tree reported 972 hold buffers, against
2,577 in the first pass, and hold at FF was met after the ECO (+12.5 ps).
But setup missed by 164.8 ps after the ECO, on the read-select broadcast
of the bank array (``bank_returning`` to the read multiplexer, through a
buffer with 315 ps of wire), and the area report counted 2,935 cells named
as hold buffers (12.42% of cell area), more than the resizer's own counts
of inserted hold buffers add up to (1,227); the difference was not traced.
The read-select broadcast decides the partition's setup in both passes:
one register bit drives the select of 128 lanes across the bank strip. A
copy of the select for each group of lanes, placed with its lanes, is the
change that the next pass needs; it is an RTL change.

3 Top
=====

3.1 Clock tree and repair
-------------------------

The top was synthesized again for the packetizer change of commit 471ffe1
and taken through floorplan, grid, placement and its eight scan chains
(4,676 or 4,677 elements each, the quarters' chains included). The tree
stage hung the four stream buffers on their own clock buffers and each
quarter's clock pin on the tree net at 370 ps, for top registers at a mean
of 640.2 ps at SS (placement estimates) and the quarter's 240.8 ps of
insertion. The tree builder put 150 clock gates on a tree of their own and
balanced it against the register tree with chains of delay buffers, which
left the top's register latency near 640 ps at SS, above the 600 ps limit.

.. table:: ``dongola_roi`` by stage, flow reports (SS setup, FF hold)

   ================  ==========  =========  =====================================
   Stage             Setup WNS   Hold WNS   Notes
   ================  ==========  =========  =====================================
   ``cts_repair``    -157.4 ps   -327.5 ps  4,487 repair buffers, 18,889 hold buffers
   ``shift_hold``    met         +12.6 ps   shift mode, test mode free; 8,067 hold buffers
   ================  ==========  =========  =====================================

Hold repair at ``cts_repair`` found 25,977 endpoints in violation. Most
were scan hops and data paths inside the packetizers and the issue unit,
between registers behind different clock gates, some 30 to 110 ps apart
at FF, and a few hundred scan hops between ``pclk`` and ``clk`` through
lockup latches, up to -334 ps, which hold repair could not meet. Those
hops carry no data in the functional mode. Commit dae5c3f gave them the
crossings' bound and no hold check, and with it the functional hold at FF
of the ``shift_hold`` database read +2.2 ps (same placement estimates);
but sign-off's exceptions check found that these exceptions match no path
in any mode, on the synthesized netlist and on the ``shift_hold``
database, so commit d497741 took them back. The cause was not found
then; the hops stayed timed as one-cycle paths. It is given in
runs/scan_split.rst, section 3.

3.2 Routing
-----------

Global routing of the top (11 threads) met overflow after its first
pass and went into the router's extra iterations, up to 50, at 1.5 to 5
minutes each. After all 50, in about 120 minutes, overflow remained: the
router took the non-default rules off the clock nets and began another
round of extra iterations, and the run was stopped at its fifteenth,
after 150 minutes in all. A second try on a copy of the ``shift_hold``
database, with ``-allow_congestion`` and 10 congestion iterations, kept
restarting its extra iterations as it took non-default rules off further
clock nets, and was stopped after 65 minutes without a congestion report.
The top has no routed database. The top holds 26,956 hold buffers
from the two repairs after the tree, and the band under the quarters and
the centre column are where its cells crowd. No detailed routing, GDS,
flat timing, latency and skew report or sign-off run of the top exists
from this pass.

4 Next pass
===========

- Top clock tree: the 150 clock gates on a tree of their own, balanced
  against the register tree by delay buffers, give the top's registers
  about 640 ps of latency at SS and skews of 30 to 110 ps at FF between
  gated and free branches; hold repair then needed 26,956 buffers, which
  crowd global routing. The gates need to join the register tree's
  levels, or the tree to be built with the gates as its sinks.
- Scan hops between ``pclk`` and ``clk`` in the functional mode: timed as
  one-cycle paths, up to -334 ps of hold that repair cannot meet;
  exceptions through the lockup latches matched no path in sign-off.
- Partition read select: a copy of ``bank_returning`` for each group of
  lanes, placed with its lanes (an RTL change, called for by the setup
  reports of both partition passes).
- Partition clock slew at TT: leaf clusters of 30 um are in the flow of
  commit 8f2a8f4, not yet measured by sign-off.

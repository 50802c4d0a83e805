.. ==========================================================================
.. top_tree_and_route.rst : the top's clock tree, scan order and routing
.. ==========================================================================

=========================================================
Run record: the top's clock tree, scan order and routing
=========================================================

1 Purpose
=========

The first pass left the top (``dongola_roi``) unrouted: its tree put the
registers near 640 ps at SS, hold repair added 26,956 buffers, and global
routing iterated for two hours with overflow left (runs/first_full_pass.rst).
This pass finds the causes in the tree and the scan chains, changes the
flow, and takes the top again from scan stitching to global routing. All
figures come from the runs named below, with the partition views of the
first pass.

2 Partition rebuilt
===================

The partition keeps the tree of its first pass (``bank_clock_lead`` empty,
no leaf diameter in ``flow/roi_quarter/tree_settings.tcl``), because the
second pass (banks 40 ps ahead, leaf clusters of 30 um) met hold but missed
setup by 164.8 ps. ``make THREADS=8 quarter`` with the flow of commit
43ba83a rebuilt it from the clock tree on: its ``final.def``, LEF and three
Liberty views have the same md5 sums as the first pass's. Later script
edits made each changed stage run again, and each gave the same database
(the stamps of the stages after it did not change). The first pass's
sign-off figures (runs/first_full_pass.rst, section 2.2) therefore stand
for the flow of this pass.

3 Causes found
==============

Each figure in this section is from an OpenROAD session on a clock tree
checkpoint, at FF for hold and SS for arrival, with placement-estimated
wires, which listed every hold endpoint below zero slack by launch and
capture clock and endpoint pin, or the clock arrival of every register.
The intermediate tree had the gates on the register tree with their gate
buffers at the gates' centre on the tree net itself, and no scan reorder;
its make run was stopped after ``cts_repair`` (20,178 hold buffers with a
15 ps margin). These sessions are not part of the flow.

.. table:: Hold endpoints before repair, by kind

   =========================  ====================  ====================  ====================
   Kind                       first pass            intermediate tree     this pass
                              (``cts.odb``)         (build of 21:48)      (``cts.odb``)
   =========================  ====================  ====================  ====================
   clk to clk, SI pin         8,968, -181.0 ns      7,805, -86.3 ns       1,525, -18.6 ns
   clk to clk, D pin          3,902, -129.9 ns      1,686, -36.8 ns       1,619, -37.1 ns
   pclk latch to clk SI       415, -89.8 ns         0                     0
   bank ``wd_in`` pins        337, -6.3 ns          333, -6.7 ns          343, -7.1 ns
   all                        14,066, -410.6 ns     10,057, -132.2 ns     3,719, -65.3 ns
   =========================  ====================  ====================  ====================

- The tree builder treats the 102 core-clock gates as macro sinks, builds
  them a tree of their own and balances it against the register tree with
  54 delay buffers (CTS-0033). The delay buffers on the register tree's
  root set the top's registers near 640 ps at SS; ``-delay_buffer_derate
  0`` left their number unchanged.
- The clock port's driving cell drove the wire to the tree's root: 108 ps
  at SS on ``clk``.
- Chains stitched by place alone changed clock 1,680 times; each lockup
  latch opened by ``pclk`` fed a ``clk`` flop at the falling ``pclk`` edge,
  between core edges (415 misses of up to 264 ps).
- Neighbouring flops on a chain often sit on leaves of different branches
  of the tree, so most scan hops saw the tree's full spread.

4 Flow changes
==============

Commits 43ba83a to 17509cd; the trials ran the clock tree stage alone on
the first pass's detailed placement, in build/topdev2 to build/topdev8.

- Scan chains take the flops of any clock but ``clk`` at their end: 30
  lockup latches in the eight chains, against 1,680.
- The delay buffers of ``clk`` are taken out, a buffer stands beside the
  ``clk`` port, and the gates leave their tree for the register tree, in
  groups of up to eight on a gate buffer at their centre, fed by a buffer
  beside the tree net's driver. Five rounds measure each group against
  the free registers' mean and add delay buffers in front of early groups
  or move late ones up the tree, no higher than level 2.
- After the tree, each run of directly joined core-clock flops of a chain
  is put in the order of its clock leaves (22,931 flops in 16 runs moved).
- Top hold repair keeps 5 ps instead of 15 ps.
- Global routing takes the clock nets' non-default rules off first (the
  router did so itself, round by round), runs ten congestion iterations,
  and stops the stage when more than 20,000 overflows are left.

Trials that did not stay: gate buffers beside the net's driver (wires of
100 um and more to the gates left the fourth packetizer's skid gates 75 ps
late at FF, build/topdev8), moves up to level 1 (two groups went from 81 to
179 ps late at SS), gate buffers at the gates' centre on the tree net
itself (their wires slowed the register tree: free registers spread over
64 ps at FF, build/topdev2), and delay chains on the tree builder's own gate
tree (moves up that tree overshot by up to 170 ps, build/topdev4).

5 Top from scan stitching to global routing
===========================================

``make THREADS=8 build/dongola_roi/shift_hold.odb`` with the flow of commit
1c3e5e8, then the global routing stage with the flow of commit 17509cd,
8 threads (run by hand with make's own command and stamp, since make
would first have run the partition's changed routing stages again at
another thread count).

.. table:: ``dongola_roi`` by stage, flow reports (SS setup, FF hold)

   ================  ==========  =========  ====================================================
   Stage             Setup WNS   Hold WNS   Notes
   ================  ==========  =========  ====================================================
   ``cts``           -           -          free registers 556.6 ps mean at SS (527.9-604.3),
                                            368.9 ps at FF (347.8-409.7); 79 of 102 gates within
                                            30 ps of them at FF, the worst 86.2 ps late
   ``cts_repair``    -81.8 ps    +1.0 ps    TNS -579.0 ps, all at clock gate enables and
                                            ``row_hold``; 4,506 repair and 1,253 hold buffers
   ``shift_hold``    met         +3.8 ps    4,714 hold buffers, 1,820 endpoints, most of them
                                            ``pclk`` to ``clk`` capture paths of the shift mode
   ``global_route``  -           -          76,222 overflows, stage stopped
   ================  ==========  =========  ====================================================

The hold buffers fell from 26,956 in the first pass to 5,967. Gated
registers reach up to 662.5 ps at SS (the refill gate of the second
packetizer), over the 600 ps limit; the free registers reach 604.3 ps.

Global routing left overflow on M2 (44,078), M4 (19,351), M3 (8,018), M6
(4,358), M5 (404) and M7 (13), with M5 17% and M7 3% used
(build/dongola_roi/global_route.log). The router's congestion report lists
16,539 gcells with 33,163 overflows in all; runs/dongola_roi_congestion.png
(generated by ``flow/congestion_map.py`` from that report and the placed
DEF, ``make runs/dongola_roi_congestion.png``) shows them: the band under
the third partition's west half, from x = 470 to 560 um, and stripes across
that partition, where the top has no horizontal layer below M8.

Global routing of the top's global placement alone (``place.odb``, no
tree, no hold buffers, same layer adjustments, five congestion
iterations, in a session outside the flow) left 25,925 overflows (M2
13,213, M4 7,231, M3 3,703, M6 1,491) in the same place, so the tree and
the hold buffers add to the overflow but do not cause it. Counted from the
placed DEF, the band under the third partition's west half (x = 469 to
560 um) holds 6,265 cells, 3,459 of them the second packetizer's and 1,340
the third station's; the second packetizer's stream buffer stands in the
centre column at x = 403 um, 84 um tall from y = 99.6 um, with its pins
along that edge, and the third and fourth packetizers' logic lies further east
(x = 560 to 651 um) than their stream buffers. Their buffer nets run from
the column's upper half to the band, and where the band is full, the
router crosses the third partition, which has no horizontal layer for it.
The same routing of a global placement at a target density of 0.45 in
place of 0.55 (build/topdens) left 51,826 overflows: spread wider, the
cells took longer wires. At 0.65 (build/topdens65) it left 9,104
(M2 4,049, M3 2,179, M4 2,164, M5 367, M6 331, M7 14), still in the band
east of the column and the third partition's south-west corner, and at
0.75 (build/topdens75) 799 (M2 385, M4 179, M3 127, M6 61, M5 36, M7 11).
The flow's top density is now 0.75, and the top ran again from its
floorplan with it (section 6). A trial that
fenced the first two packetizers
into the band west of the column and the other two east of it (x = 200
to 373 and 470 to 643 um) stopped in global placement (GPL-0301,
utilization 357%); the reason for that figure was not traced.

By the cell sizes of the kit's LEFs and the placed DEF, the top's
standard cells cover 14,489 um2, of which the four packetizers 6,851 um2
(1,707 to 1,726 um2 each), the scheduler 1,871 um2, the crossbar 1,528 um2
and the issue unit 1,455 um2. The centre column below its stream buffers
is 95 x 59 um, about 5,600 um2, so the packetizers cannot all stand
beside their buffers as the plan has them.

6 Third pass of the top, density 0.75
=====================================

``make THREADS=8 build/dongola_roi/global_route.odb`` with the flow of
commit 605b2ee (commit 10a3cf9 stopped in the clock tree stage: a repair
buffer in front of a partition's scan input hid the chain number from the
scan reorder; commit 605b2ee fixed it).

.. table:: ``dongola_roi`` by stage at density 0.75, flow reports

   ================  ==========  =========  ====================================================
   Stage             Setup WNS   Hold WNS   Notes
   ================  ==========  =========  ====================================================
   ``detail_place``  0.0 ps      -21.0 ps   ideal clocks; largest move 42.0 um
   ``cts``           -           -          free registers 472.0 ps at SS at the first
                                            measurement; gate groups within 75.6 ps of them
                                            after five rounds; 24,666 flops of 23 runs reordered
   ``cts_repair``    -49.8 ps    +2.3 ps    TNS -108.9 ps; 4,953 hold endpoints, 1,737 hold
                                            buffers
   ``shift_hold``    met         +3.8 ps    1,768 endpoints, 3,577 hold buffers
   ================  ==========  =========  ====================================================

Its global routing (clock non-default rules off on 324 nets, ten
congestion iterations, 9 min 5 s) left 16,935 overflows (M2 8,668, M4
5,022, M3 1,447, M6 1,443, M5 315, M7 40), against 76,222 in the second
pass. That is within the top's limit of 20,000, so the stage went on to
repair on the routed estimates. Its electrical repair, inside the
router's incremental session, had not finished its first pass over
96,381 nets after 25 minutes, and the run was stopped; no detailed
routing was started.

7 Open
======

- The top is not routed. At a placement density of 0.55 the band east of
  the centre column carried more east-west wiring than M2, M4 and M6 give
  it; packed at 0.75, the placement alone routes globally with 799
  overflows, and with the tree, hold buffers and repairs 16,935 remain.
  Each packetizer's logic held next to its stream buffer, or a wider
  column or taller band, are the next steps, judged at global routing of
  the placement first.
- Clock gate enables miss setup by up to 81.8 ps: the gates are clocked
  their own insertion delay (about 145 ps) ahead of the registers, and
  ``out_ready`` reaches ``u_next_gate`` combinationally after 500 ps of
  input delay.
- 23 gate groups stay more than 30 ps from the free registers at FF.
- ``make own-scan-top`` on the reordered trial tree (build/topdev8 after the
  reorder) shifted every chain without error but reported 777 capture
  errors in chains 2 and 6, all in the chains' last flops, which are the
  ``pclk`` flops. The netlist simulates with zero-delay cells, and the
  ``pclk`` tree keeps its delay buffers, so a race between tree depths is
  the likely cause; it was not traced.

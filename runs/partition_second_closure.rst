.. ==========================================================================
.. partition_second_closure.rst : read-select copies, bank lead, hold
.. ==========================================================================

======================================================
Run record: the partition's read select, lead and hold
======================================================

1 Purpose
=========

The partition's first pass missed hold at FF by 4.9 ps at one bank pin and
clock slew at TT at five pins (133.6 ps against 60 ps), and its hold
buffers took 11.58% of its standard-cell area. The second pass clocked the
banks 40 ps ahead and met hold, but missed setup at SS by 164.8 ps on the
read select (runs/first_full_pass.rst, sections 2.2 and 2.3). This pass
changes the read select in RTL, builds the tree to the clock-path
transition limit of the constraints, clocks the banks about 30 ps ahead of
the partition's registers, and closes hold with less margin and fewer
delay cells.

Every figure below comes from ``make THREADS=4 quarter`` (4 threads, build
folder ``build/roi_quarter`` of a working copy of the repository) with the RTL of
commit df61dcb and the flow of this record's commit, unless a line names
another run. Clock figures marked "estimate" are from OpenROAD sessions on
a stage's checkpoint with placement-estimated wires, outside the flow.

2 Causes
========

2.1 Read select
---------------

In the second pass the worst path after the ECO ran from ``bank_returning``
(one 3-bit register per extractor) through a buffer with 315 ps of wire to
the 8:1 read multiplexer, whose 1,024 inputs span the 180 um bank row. One
register cannot sit beside all of them.

2.2 Hold buffers
----------------

Of the first pass's 2,782 hold buffers, 2,274 lay on scan inputs, 357 on
data inputs and 151 on bank pins (a session on the first pass's
``final.odb`` that followed each ``hold*`` buffer to the pin that it
feeds). Scan hops between flops on different leaves, a hold margin of
15 ps and banks clocked 16 to 26 ps after the registers (the bank lead
below, first pass: -26.1 ps at SS and -16.0 ps at FF) made them.

2.3 Clock slew
--------------

Sign-off's clock pins of the first tree read a median of 1.40 times more
slew at SS than at TT (2,733 pins, ``timing/func/*/sta.tsv`` of the first
pass's sign-off). The five failing pins, registers of one gated leaf of the
read registers, read 137.8 ps at SS and 133.6 ps at TT: their edge is set
by the 45 to 60 um of wire from a BUFx12f to seven registers, which does
not change with the corner. A limit of 70 ps at SS therefore keeps driven
edges near 50 ps at TT, but only if no leaf wire sets the edge. Two more
pins broke the 70 ps limit once it was set: the wire from the ``clk`` port
to the root buffer (113.8 ps at SS, estimate), and each bank's BUFx4,
whose 25 fF clock pin gave it 72 ps of delay and an 86 ps edge at SS.

3 Changes
=========

- RTL (commit df61dcb): each extractor keeps the returning bank one-hot,
  one register per bank, loaded from ``bank_at_macro`` in the cycle in
  which the single register was, and each bank's slice of the multiplexer
  is an AND with its own copy. Latency and ports are unchanged. Synthesis
  keeps all 16 registers (``g_read[*].bank_returning[*]`` in ``synth.v``),
  since their inputs differ, so no keep attribute is needed. The partition
  has 10,300 cells after synthesis (12,279 before), the bank array 348.1
  um2 (493.9 um2).
- Tree: leaf clusters of at most 30 um, a buffer at the ``clk`` port,
  scan flops reordered by clock leaf (``scan_reorder``), and each clock
  gate whose registers are early by more than 5 ps gets BUFx4 buffers in
  front of it, one for each 22 ps (``gate_balance_buffer``).
- Banks: a lead of 30 ps against the mean arrival of the registers. Each
  bank has a BUFx12f at its clock pin, fed by a second BUFx12f beside the
  driver of the tree net whose measured arrival at the bank's pin best
  meets the target; every bank is tried on its leaf's net and each net
  above it (``bank_lead_measured``).
- Hold: margin 6 ps in place of 15 ps. The repair frees the HB delay
  cells, and chose ``HB4xp67_ASAP7_75t_R`` for every buffer, the cell of
  most delay per area (41.5 ps for 0.102 um2 at FF, against 15.1 ps for
  0.058 um2 for HB1xp67 and 17.0 ps for 0.073 um2 for BUFx2).
- Constraints: the comment over the 70 ps clock-path limit gives the
  ratio and the wire-set edges above.

4 Clock tree trials
===================

Each trial ran the ``cts`` stage alone (``openroad ... flow/cts.tcl`` with
a copy of the flow and 1 or 2 threads) on the detailed placement of the
same RTL with other register names, then an estimate session at SS, TT
and FF. Slew is the worst over every input pin of a clock net.

.. table:: Clock tree trials, estimates

   =====  ======================================  =============  =========  =========  =================
   Trial  Settings                                Slew SS/TT     Register   Skew, all  Bank lead SS (FF)
                                                                 spread SS  sinks SS
   =====  ======================================  =============  =========  =========  =================
   A      lead 25, clusters 30 um, reorder        113.8 / 75.4   25.7       46.6       -35.6 to -18.5
   B      as A, clusters 20 um                    113.8 / 75.4   77.7       96.6       not kept
   C      as A, no cluster limit                  113.8 / 75.4   20.6       53.1       -41.9 to -26.5
   D      as A, port buffer, BUFx12f at the pin,  87.0 / 79.8    38.0       66.5       20.6 to 38.8
          hung again by measured delay                                                 (-0.7 to 14.0)
   E      as D, buffer beside the net's driver    176.1 / 170.2  27.0       77.0       14.7 to 59.9
   G      as D, feed buffer beside the driver,    65.3 / 50.4    28.8       88.3       19.7 to 69.6
          bank buffer at the pin, nets tried                                           (7.1 to 32.5)
   =====  ======================================  =============  =========  =========  =================

Trial F re-chose each bank's net twice from its measured delay and did not
settle: the banks ended 4 ps early to 28 ps late against their targets.
Trials A to C kept the banks late, since the BUFx4 took 72 ps to the bank's
pin. In E the BUFx12f beside the tree net's driver drove up to 90 um of
wire into the 25 fF pin. G, with the lead still measured against the
nearest leaf, let the skew grow to 88 ps; the flow measures it against the
mean arrival of the registers instead.

5 Stages
========

The first build of this flow named each bank's feed net after its feed
buffer. Its final netlist then held a wire and a cell of the same name,
which stopped Yosys in sign-off's ``equiv``, ``rtl``, ``structure``,
``crossings``, ``gatesim``, ``power`` and ``ir`` checks and left those nets
without parasitics (``signoff run ... --out build/signoff/q_full``, 4 cores,
on commit 35f09b5). That run also found four data pins over the 320 ps
slew limit at SS after the ECO's routing, the worst 444.1 ps at the input
of a wire buffer 64 um from its BUFx3 driver. The feed nets were renamed
and slew repair keeps 30% in place of 20%, and the flow ran again from the
tree; the table gives that second build.

.. table:: ``roi_quarter`` by stage, flow reports (SS setup, FF hold)

   ============================  ==========  =========  ==========================================
   Stage                         Setup WNS   Hold WNS   Notes
   ============================  ==========  =========  ==========================================
   detailed placement            +88.2 ps    -14.5 ps   13,143 um2, 52%
   ``cts_repair``                +3.2 ps     +4.8 ps    350 hold buffers (1,833 with a 15 ps margin)
   ``shift_hold``                met         +6.1 ps    10 hold buffers
   ``global_route``, no repair   -260.7 ps   -0.5 ps    no overflow
   ``global_route``              -32.2 ps    -3.2 ps    204 slew buffers, 21 hold buffers
   routed, extracted (``eco``)   +1.7 ps     -2.3 ps    0 router violations after 22.8 minutes
   ``finish`` (after the ECO)    +11.6 ps    +4.9 ps    14 slew buffers, 34 hold buffers, rerouted
   ============================  ==========  =========  ==========================================

The read-select path still sets setup on the router's estimates: from a
``bank_returning`` copy, through the inverter behind its scan flop's QN and
two buffers to 128 AND terms, then over the bank row to the OR that feeds
the read register. Synthesis merged the AND terms of three banks into one
AO222 cell, so the slices are not all beside their own bank. Extraction
and the ECO then met it.

6 Clock tree
============

The own reports ran on this build's final netlist and parasitics inside
the top's fifth pass (``make report-clocks report-slew
REPORT_TOP_DIR=build/pass5/dongola_roi``), so their top-level figures are
the fifth pass's; the table gives the partition's sinks in instance
``u_quarter0`` and the lead of every bank group, which is the same in all
four instances.

.. table:: Partition clock sinks, flat with extracted parasitics, ps

   ===========================  ==================  ==================
   Figure                       SS                  FF
   ===========================  ==================  ==================
   registers, ``u_quarter0``    601.3 to 633.7      386.8 to 415.7
   banks, ``u_quarter0``        566.1 to 594.5      373.8 to 391.0
   spread, banks included       67.6                41.9
   bank lead, each group        23.3 to 51.7,       9.2 to 26.4,
                                mean 36.0           mean 15.8
   first pass, bank lead        -33.1 to -20.6      -21.9 to -11.3
   ===========================  ==================  ==================

The lead plus the flop spread stays within 100 ps at both corners, and the
lead shrinks at FF as the review expected. It comes out larger than the
30 ps target at SS, because the tree nets are chosen on placement
estimates and the routed register tree is slower than its estimate
relative to the banks' feeds. Sign-off gives a mean register arrival of
251.1 ps at SS (240.7 ps in the first pass), a skew of 32.7 ps over the
registers and clock pin slew of 45.4 ps at TT at worst
(``u_bank_array/g_bank[0].u_sram.ce``), against 60 ps. The own clock-slew
report passes at SS and FF.

7 Sign-off
==========

``signoff run signoff/roi_quarter.toml --out build/signoff/q_final -j 4
--record`` on this build (commit fd52f55, with the pending rows of the
partition removed) ran for 20 minutes and gave SIGNOFF PASS: 27 checks
pass, and lock (no lock folder beside that working copy), frozen, antenna,
rebuilt, levels, faults and record have nothing to judge. Its figures are
in ``runs/signoff.csv``. The same run with those rows still listed failed
``slack`` only because nothing failed under them.

.. table:: Partition sign-off, first pass against this pass

   ===============================  ==================  ====================
   Figure                           First pass          This pass
   ===============================  ==================  ====================
   setup slack at SS                +6.0 ps             +11.5 ps
   hold slack at FF, both modes     -4.9 ps             +4.9 ps
   clock pin slew at TT             133.6 ps, 5 over    45.4 ps, none over
   clock arrival, mean at SS        240.7 ps            251.1 ps
   clock skew                       51.8 ps             32.7 ps
   port skew                        34.5 ps             16.7 ps
   hold buffers (``report-area``)   2,782, 11.58%       415, 2.08%
   cells after synthesis            12,279              10,292
   standard-cell area               2,445.6 um2         2,032.5 um2
   static IR drop                   0.289%              0.160% (VSS)
   power                            51.2 mW             50.7 mW
   mutants                          30 of 30, 18 of 20  30 of 30, 18 of 20
   ===============================  ==================  ====================

The bench's ``workload`` run gives 31.26 pixels per cycle in this run and
in ``signoff run signoff/dongola_roi.toml --only
lock,design,bench,coverage,mutants`` on commit df61dcb
(``build/signoff/top_design``), which also kept lines at 99.3%, branches at
98.6% and mutants at 28 of 30 and 20 of 20. ``make units`` passed on the
same RTL.

8 Not done or not checked
=========================

- Hold at FF keeps 4.9 ps, inside the 4 to 6 ps that flat timing loses
  within a block; flat hold with the top was not rerun, since the top has
  not been built on these views.
- The partition's insertion (251.1 ps mean at SS) was not reduced; it grew
  by 10 ps with the port buffer and the delay buffers in front of the
  early clock gates.
- The bank lead is chosen on placement estimates and lands at 23 to 52 ps
  at SS after routing, not at 30 ps.
- The flat latency, skew and slew reports are the fifth pass's top with
  these partition views, not a top built on them.
- The own clock-slew report lists each group against a limit of 227 ps at
  SS and 320 ps at FF, not the constraints' 70 ps clock-path limit; that
  report was left as it is.

.. ==========================================================================
.. top_eighth_pass.rst : the seventh pass repaired on its extracted wires
.. ==========================================================================

=====================================================================
Run record: the top's eighth pass, the routed ECO of the seventh pass
=====================================================================

1 Purpose
=========

The seventh pass of the top routed clean and missed sign-off on a few
items only (runs/top_sixth_pass.rst): setup -31.8 ps at SS on 2 endpoints,
hold -7.6 ps at FF on 6 write-data inputs of the stream buffers, 34 pins
over the 320 ps slew limit at SS, and clock pin slew of 65.0 ps at TT on 5
of 26,573 register clock pins against 60 ps. The eighth pass is the
seventh pass's routed database (``build/pass7/dongola_roi/detail_route.odb``)
through the top's ECO stage, which this record brings to a working state:
repairs on the extracted wires, then every signal net routed again.

The pass keeps the seventh pass's placement, tree and partition views,
apart from the change to the views in section 3.2. It ran outside make,
with the stage commands that make prints, in ``build/eco8/dongola_roi``
with 11 threads (``THREADS=11``), ``build/q7`` holding the partition's
second closure.

2 Causes of the seventh pass's misses
=====================================

Each miss was traced on the seventh pass's extracted parasitics, in the
ECO's own sessions and in flat timing sessions of both levels
(``flow/reports/flat_design.tcl`` with probe scripts, not committed).

.. table:: Causes of the seventh pass's misses

   ==========================  ==============================================
   Miss                        Cause
   ==========================  ==============================================
   setup -31.8 ps at SS,       an OR3x1 (``u_issue/_4023_``) drives 20.8 fF
   ``u_issue/cmd_beat[55]``    at 329 ps of slew, over the limit; with the
                               electrical repair alone the endpoint reads
                               -7.7 ps, and four cells swapped to a faster
                               flavour take it to +11.0 ps on the ECO's
                               estimates
   hold -7.6 ps at FF,         the stream buffers are clocked 14 to 20 ps
   stream buffer ``wd_in``     ahead of the top's registers and want 50 ps
                               of input hold; the data from
                               ``u_crossbar/land_data`` had 42 ps
   34 slew pins at SS          repairs at global routing worked on the
                               router's estimates with a 20% slew margin,
                               which the extracted wires exceed on these
                               pins
   clock pin slew at TT,       the leaf net of
   65.0 ps on 5 pins           ``clkbuf_3_6_0_u_issue/g_stream[0].u_sequencer/active_clk``
                               (BUFx12f, 11 loads, 12.2 fF of wire): its slew
                               comes from the wire, so it changes little with
                               the corner, 68.8 ps at SS and 65.0 ps at TT in
                               sign-off's extraction (0.945), where the tree
                               was built to 70 ps at SS on the assumption of
                               the first trees' ratio
   ==========================  ==============================================

3 Faults found on the way
=========================

3.1 The project's own reports
-----------------------------

Three faults of the project's own reports were found while the misses were
traced. Each let a report pass or stay silent where it should have failed:

- ``make report-slew`` judged each clock pin against OpenSTA's limit at the
  pin, which leaves out ``set_max_transition -clock_path``: register clock
  pins and clock buffer inputs were held to the kit's 320 ps, not the
  constraints' 70 ps, and the report printed the pin of least slack, a
  macro clock pin. It also ran the functional mode at SS and FF only, where
  the requirements ask for each corner and mode. It now takes the
  clock-path limit from the constraints, prints the pin of highest slew
  beside the pin of least slack, and runs both modes at SS, TT and FF. On
  the seventh pass it then fails (section 6).
- In the flat sessions of the shift mode, ``test_mode`` holds the clock
  gates' SE at 1, and OpenSTA then passes no rising edge through them:
  30,620 endpoints were untimed in the seventh pass's flat shift session,
  every register behind a clock gate, and the hand-off budgets showed
  ``scan_in[7]`` with no path, since the first flop of the APB chain sits
  behind a gate. ``flow/reports/flat_design.tcl`` now holds every gate's SE
  at 0 with its enable free, so that the gate passes the clock by the same
  arc, and stops the session when any endpoint is unconstrained. On the
  seventh pass the flat shift session at FF then timed every endpoint and
  found the same 6 hold misses as sign-off and nothing more.
- The hand-off budgets read port delays written with ``[get_ports ...]``
  only, and left out the clock scan ports' group, which the constraints
  give through a variable, without a note. ``flow/reports/budgets.tcl`` now
  reads both forms and stops on a port delay of any other form; a group
  with no path passes only where the mode holds all its ports at a
  constant (``scan_out[7]`` outside test mode), and fails otherwise, as
  ``scan_in[7]`` did on the seventh pass.

3.2 Partition inputs without a transition limit
-----------------------------------------------

The partition's timing views, as ``write_timing_model`` writes them, give
the inputs no ``max_transition``. The top's repairs and sign-off therefore
held no limit at the partitions' inputs, though each drives kit cells
inside the partition, which the kit holds to 320 ps. On the seventh pass
230 of the 848 partition inputs were over 100 ps at SS, 126 over 150 ps and
up to 620.8 ps at ``u_quarter0/req_phase[1]``; only flat timing showed
them, at the hold buffers behind the pins (``u_quarter0/hold3222/A``).
The views now carry the kit's ``default_max_transition`` (320 ps at each
corner) on every input (``flow/abstract.tcl``); written again from the
partition's second closure, they are otherwise byte for byte the same.
A transition limit on those pins in the top's constraints was tried
first: ``set_max_transition`` takes no pins (``STA-0100``).

4 The ECO stage
===============

The stage now runs three sessions (``ECO_SCRIPTS.dongola_roi``):

- ``eco_extract.tcl`` extracts the routed wires in a session of its own, as
  before, and picks on them the clock drivers whose loads see more than
  ``eco_clock_slew`` (60 ps) at SS: the next size of the tree's buffers or
  clock gates, or, for a buffer of the largest size, a copy of it that takes
  the half of its loads away from it, as the tree stage does;
- ``eco_clock.tcl`` makes those changes in a session without repairs,
  legalizes the changed cells with every other cell locked, and has the
  router's incremental session guide the changed nets again. Swapped in the
  repairs' session, a master stopped the electrical repair with
  ``EST-0104`` (inconsistent parasitics state), whether before or after
  the parasitics were read; without the swaps the same repairs ran;
- ``eco.tcl`` reads the changed database with the extracted parasitics,
  repairs slew, capacitance and fanout, setup (without buffer removal) and
  hold of both modes inside the router's incremental session, legalizes the
  new and resized cells, and then routes every signal net again on its
  guides. Routed only where the repairs touched it, the top had stopped with
  ``DRT-1231`` on scan enable pins that no repair had touched, one pin a
  run (runs/top_eco.rst).

.. table:: The ECO's changes on the seventh pass

   ==========================================  ==============================
   Step                                        Changes
   ==========================================  ==============================
   clock drivers over 60 ps at SS              30 resized (the four stream
                                               buffers' clock buffers BUFx4
                                               to BUFx8, 19 clock gates,
                                               seven tree buffers, two of
                                               them of ``pclk``), 5 split
                                               (two taps, three tree
                                               buffers)
   nets changed by the clock drivers           78
   electrical repair (20% margin)              225 slew violations, 292
                                               buffers in 221 nets, 12 cells
                                               resized
   setup repair, margin 5 ps                   4 endpoints, 4 cells to a
                                               faster flavour; -7.7 to
                                               +11.0 ps
   hold repair of both modes, margin 5 ps      204 endpoints (-15.4 ps after
                                               the clock changes), 223 hold
                                               buffers; +5.0 ps
   nets touched, nets routed again             1,066 and 93,741
   ==========================================  ==============================

The setup and hold figures are the session's, on the extracted wires for
unchanged nets and placement estimates for changed ones.

5 The ECO's first routing
=========================

The stage's three sessions took 3 min 15 s, 1 min 27 s and 67 min 41 s
(at most 36.5 GB), the last with 11 threads. Detailed routing went from
37,648 violations after the first iteration to 0 after the seventh
(5,622, 4,095, 92, 13, 13, 0), as the seventh pass's own routing did
(37,124 to 0 in 8). ``finish`` then took 4 min 41 s and reported, on the
new extraction:

.. table:: The ECO's first routing, ``reports/final.rpt``

   =================================  ==================  ==================
   Figure                             Seventh pass        After the ECO
   =================================  ==================  ==================
   setup at SS                        -31.8 ps (2)        -22.9 ps (1)
   hold at FF                         -7.6 ps (6)         -3.7 ps (1)
   pins over the slew, capacitance    34                  0
   or fanout limits at SS
   =================================  ==================  ==================

The repairs had taken both seventh-pass paths to +11.0 and +5.0 ps; new
wires moved two others. Setup now misses at ``u_issue/cmd_mask[57]``, from
``u_issue/issue_partition[4]``, whose launch clock arrives 77.2 ps after
the capture clock and whose path crosses nets of 22.3 and 28.7 fF, and
hold at ``u_packetizer0/u_buffer.u_macro/wd_in[126]`` again, the same
stream buffer input. Register clock pins at TT, read on the final
database with the kit's TT views (``sta`` session, not sign-off): 3 of
26,581 over 60 ps, 61.2 ps at most, all on the leaf of
``u_issue/g_stream[0].u_sequencer/active_clk``, whose driver the ECO had
taken from BUFx12f to BUFx16f (65.0 ps in sign-off before).

6 The trunk's width and the deck
================================

The decks part of sign-off ran on the seventh pass (``signoff run
signoff/dongola_roi.toml -D top=build/pass7/dongola_roi -D
quarter=build/roi_quarter --only decks --out build/signoff/p7_decks -j 4``,
90 min for DRC): LVS passes (7 items, traced), and DRC fails two rules
that stock blocks do not break, M6.W.3 and M7.W.3, two markers each, at
(273.69, 59.28) and (437.20, 62.06 to 62.45) um in the 357 windows that it
samples of 1,785: a wire width may not be an even multiple of the layer's
minimum width. The trunk's rule gave M6 and M7 twice the minimum width
(64 nm), and the markers lie on its wrong-way jogs. Rule widths that are
even multiples now become one and a half times the minimum (48 nm) on the
routed database (``narrow_rule_widths`` in ``flow/platform.tcl``, called by
``finish`` and by the ECO's sessions), and the trunk is built at 48 nm
from the next pass (``trunk_width``). The wires keep their centre lines,
so their spacing to other wires only grows.

7 The last misses
=================

The first routing's misses were repaired on its own extraction
(``eco_touchup_extract.tcl``, in a session of its own as before). Two ways
that add or move cells were tried first, with the nets they touch routed
again in the router's incremental mode, and both stopped:

.. table:: Runs after the ECO's first routing

   ==============================================  ===============================
   Run                                             Outcome
   ==============================================  ===============================
   clock drivers once more (3 resized, 4 split,    ``DRT-1231`` on
   23 nets), then setup (2 endpoints, 3 cells)     ``u_packetizer2/g_skid[6].entry[14]/SE``,
   and hold of both modes (300 endpoints under     an untouched scan enable net, 44 s
   5 ps, 94 hold buffers); 216 nets touched        into the first iteration (12 min
                                                   in all, 34.9 GB)
   the same, with the wires of every scan enable   past the first iteration (10,162
   net (3,357) destroyed as well                   violations, then 1,197), then
                                                   ``DRT-1231`` on
                                                   ``u_crossbar/g_haul[0].u_beat.q[226]/SI``
                                                   in the third (42 min)
   ==============================================  ===============================

In each of the four routed ECO runs of the top so far the router stopped
on a pin of a net that no repair had touched; routing every net again
works, but moves every path's wires, as the first routing showed. The
last misses were therefore repaired without any change to a wire
(``eco_flavour.tcl``): cells swap between the kit's LVT and RVT flavours,
whose layouts differ only in their implant layers. Setup took 11 RVT
cells on the failing path to LVT; hold took the launching register of
``wd_in[126]``, ``u_crossbar/land_data[126]``, to RVT, whose slower
clock-to-output covers the missing 3.7 ps while setup keeps its 5 ps
margin. The first version of the script looked cells up by their timing
names, which odb escapes, and found no register; the version committed
converts the names (``sta::sta_to_db_inst``).

.. table:: The eighth pass after the flavour swaps, ``reports/final.rpt``

   =================================  ==================  ==================
   Figure                             Seventh pass        Eighth pass
   =================================  ==================  ==================
   setup at SS                        -31.8 ps (2)        +9.7 ps
   hold at FF                         -7.6 ps (6)         +0.5 ps
   pins over the slew, capacitance    34                  0
   or fanout limits at SS
   register clock pins over 60 ps     5, 65.0 ps (sign-   3, 61.2 ps
   at TT                              off)                (``sta``)
   =================================  ==================  ==================

8 The project's own reports
===========================

Run on the eighth pass's final netlists and parasitics with the partition's
second closure, as ``make REPORT_TOP_DIR=build/eco8/dongola_roi
REPORT_QUARTER_DIR=build/roi_quarter report-clocks report-slew report-area
report-flat`` and ``make OWN_XCHECK_STAGE=final own-xcheck-netlist``
(``build/dongola_roi`` pointing at ``build/eco8/dongola_roi``), with the
corrected reports of section 3.1.

.. table:: Own reports on the eighth pass

   ============================  ==========  ================================================
   Report                        Result      Figures
   ============================  ==========  ================================================
   flat timing, SS               pass        setup +9.7 ps (functional), +353.2 ps (shift);
                                             hold +14.8 ps; 0 endpoints untimed
   flat timing, FF               fail        hold -1.7 ps in both modes at
                                             ``u_quarter2/pix_bank_q[1]`` and
                                             ``u_quarter0/pix_data_q[121]``; setup passes
   clocks, SS                    pass        36,471 sinks 461.2 to 559.3 ps, skew 98.1 ps;
                                             partition pins 269.5 to 282.9 ps (13.4 ps apart);
                                             banks 25.5 to 43.0 ps ahead of their partition's
                                             registers, stream buffers 14.6 to 34.1 ps ahead
   clocks, FF                    pass        273.8 to 365.9 ps, skew 92.1 ps
   clock-path slew, 70 ps        fail        SS: 88.5 ps at ``clk_tap_registers_3_2_50_eco_split/A``,
                                             the trunk's inputs up to 79.1 ps, partitions
                                             71.0 ps at ``clkbuf_4_10_0_u_extractor0/coarse_clock/A``;
                                             TT: 75.2 ps at ``clk_trunk_east_9/A``, partitions
                                             60.4 ps; FF: 74.9 ps, partitions 58.2 ps
   area                          pass        hold buffers 5.40% of the top's cell area
                                             (8,745 cells), 2.08% in the partition; no SLVT
   four-state reset check        pass        final netlists of both levels
   ============================  ==========  ================================================

The hold misses of flat timing lie on paths from the top into the
partitions' pixel inputs, which the top's own timing reads through the
partition views with at least the ECO's 5 ps margin: flat timing reads
them 6 to 7 ps worse, as the ASAP7 notes of ``signoff help closing`` lead
one to expect (4 to 6 ps inside a block). The slew misses are the trunk's
own wires, whose buffer spacing of 100 um was set from placement
estimates, the input wire of the copy that the ECO made of a tap (placed
at its loads, away from the trunk), and one partition tree buffer input
over the limit by 1.0 ps.

9 Hand-off
==========

``make handoff TOP=build/eco8/dongola_roi QUARTER=build/roi_quarter
HANDOFF_DIR=build/handoff8 THREADS=2`` built the views and reports of both
levels from the eighth pass in 15 min 8 s and its check passed
(``HANDOFF CHECK: PASS``). With the corrected budgets report every port
group of both levels passes at SS, TT and FF in both modes: ``scan_in[7]``
is timed in the shift mode (+5,712.4 ps setup, +98.1 ps hold at SS), the
clock scan ports' group appears (functional mode at SS: +54.2 ps setup,
+40.0 ps hold), and the ``scan_out`` groups, held low outside test mode,
read as constant. The clock phase (mean arrival at the registers) of the
top is 473.7 ps for ``clk`` and 314.7 ps for ``pclk`` at SS, 361.2 and
229.8 ps at TT, 297.0 and 182.5 ps at FF; the hand-off constraints' ``clk``
reference pin sits 5.2 ps before the phase at TT and 7.7 ps before it at
FF. Flat timing in the hand-off reports gives the same figures as
``make report-flat`` (section 8).

10 Sign-off
===========

One whole recorded run: ``signoff run signoff/dongola_roi.toml -D
top=build/eco8/dongola_roi -D quarter=build/roi_quarter --record -j 10
--out build/signoff/e8_full``, 97 min 29 s, with ``build/signoff/roi_quarter_c2``
(the partition's SIGNOFF PASS on its second closure) beside it. Verdict:
**SIGNOFF OPEN**, 28 checks passed, ``clocks`` open, and frozen, antenna,
rebuilt, faults and record not applicable (the record check wrote 17
figures to runs/signoff.csv and compares none in a recording run).

.. table:: Sign-off of the eighth pass

   ============================  ========  ===================================================
   Check                         Result    Figure
   ============================  ========  ===================================================
   slack                         pass      setup +9.7 ps at SS (``u_packetizer2/u_buffer.u_macro/addr_in[1]``),
                                           hold +0.5 ps at FF, both modes, 45 items
   electrical                    pass      0 pins over; worst slew 280.9 ps at SS
   clocks                        open      clock pin slew at TT 61.2 ps against 60 ps on 3 of
                                           26,573 pins (``u_issue/g_stream[0].u_sequencer/active_line[9]``);
                                           port skew 20.1 ps (``clk``) at SS, passes
   drc                           pass      357 of 1,785 windows; no rule beyond a stock block's
   lvs                           pass      traced, 7 items
   ir                            pass      VSS 1.92% (13.4 mV), VDD 1.93% (13.5 mV)
   power                         pass      262.7 mW
   levels, goals                 pass      die 176,370 um2 against 180,000
   lock, design, size,           pass
   structure, bench, coverage,
   equiv, rtl, gatesim,
   mutants, placement,
   crossings, parasitics,
   corners, grid, macros,
   routing, sdc, constrained,
   exceptions
   ============================  ========  ===================================================

The scan flush ran on the same final netlists, ``make OWN_SCAN_STAGE=final
own-scan-top`` with ``build/dongola_roi`` pointing at the eighth pass: 8
chains (7 of 5,204 or 5,205 flops on ``clk``, 1,060 on ``pclk``), PASS.

11 Failed, open or unchecked
============================

- Clock pin slew at TT is open at 61.2 ps on 3 pins. The ECO resized the
  leaf's driver to the largest buffer; a split needs routing, and the
  routed ECO that adds cells and routes only the touched nets stopped with
  ``DRT-1231`` in both tries after the first routing.
- The project's clock-path slew report fails (section 8): the trunk's
  buffer spacing, the copy that the ECO made of a tap, and one partition
  tree buffer input. The ECO's split of a tap that stays in place put the
  copy at its loads, away from the trunk; splitting taps should place the
  copy beside the tap.
- Flat hold at FF misses by 1.7 ps at two partition pixel inputs; the
  top's hold margin at partition pins does not cover the difference
  between the views and flat timing.
- Every figure of this pass comes from runs outside make, with the stage
  commands that make prints: ``make signoff`` from a clean checkout, which
  would run the ECO stage with all its sessions in one go, has not run
  since these changes. The flavour swaps ran twice on the first routing's
  database (the first time without finding cells whose names hold
  brackets), and ``eco_routed.odb`` holds the first run's swaps.
- The layout pictures under runs/ are those of the fifth and seventh
  passes; none was made of the eighth.
- ``signoff help closing`` asks for a partition's timing views to be
  written one corner a session and without the port driving cell;
  ``flow/abstract.tcl`` already does both.

12 Continuous integration
=========================

``.ci/run`` (``make ci``, empty HOME, ``THREADS=4``) passed in a clean
clone of commit 3e6f469 in 18 min 23 s; it wrote the partition's placed
timing views with the new input limit (227 pins and buses held to 320 ps
at each corner).

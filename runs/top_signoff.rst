.. ==========================================================================
.. top_signoff.rst : sign-off of the routed fourth pass of the top
.. ==========================================================================

====================================================
Run record: sign-off of the top's routed fourth pass
====================================================

1 Purpose
=========

The fourth pass of the top (``dongola_roi``) was routed to GDS with 1,214
router violations (runs/top_first_route.rst). Sign-off then ran on it in
full, in five parts with their own output folders, so that every miss of
the top is known from the command's reports and not guessed:

.. code-block:: text

   signoff run signoff/dongola_roi.toml --only timing          --out build/signoff/top_timing -j 3
   signoff run signoff/dongola_roi.toml --only logic           --out build/signoff/top_logic  -j 3
   signoff run signoff/dongola_roi.toml --only layout          --out build/signoff/top_layout -j 3
   signoff run signoff/dongola_roi.toml --only function,project --out build/signoff/top_fp    -j 4
   signoff run signoff/dongola_roi.toml --only decks           --out build/signoff/top_decks  -j 4

The database is the fourth pass's ``final.odb`` (flow of commit 01eefbf),
with the partition's first-pass views. The configuration was that of
commit f106c0a.

2 Verdicts
==========

The checks gave the verdicts below.

.. table:: Sign-off of the fourth pass, by check

   ============  =======  ==========================================================
   Check         Verdict  Figure or first failing item
   ============  =======  ==========================================================
   lock          pass
   design        pass     14 of 14
   bench         pass     16 of 16, 31.26 pixels a cycle
   coverage      pass
   mutants       pass     2 of 2
   gatesim       fail     synthesized netlist passes; final netlist fails two runs
                          from every start (section 3)
   size          open     69,587 cells against 42,000 (pending since the first pass)
   equiv         fail     u_scheduler.u_tables.read_row_last[2]; the partitions'
                          scan inputs (section 3)
   rtl           fail     356 registers (section 4)
   structure     fail     two constant and nine unread APB bits (section 5)
   crossings     fail     six pclk lockup latches to scan_out (section 5)
   placement     pass
   macros        pass     11 of 11
   grid          pass     7 of 7
   routing       fail     35 rule items, 461 shorts, at the centre column's edges
   antenna       n/a      the kit has no antenna rules
   power         pass     265.5 mW
   ir            fail     2.594% on VDD against 2.5%, inside partition 2
   corners       pass
   parasitics    pass
   slack         fail     setup -381.5 ps at SS, hold -123.7 ps at FF
   clocks        fail     port skew 95.6 ps against 50 ps; clock pin slew 320.0 ps
                          at TT against 60 ps
   electrical    fail     1,489 pins over 320 ps of slew at SS, worst 984.5 ps
   sdc           pass     21 of 21
   constrained   pass     19 of 19
   exceptions    pass     3 of 3
   lvs           fail     17 shorts
   drc           fail     11 rules at the router's violations (section 9)
   levels        open     the partition's own run is OPEN
   goals         pass
   record        error    no row for the top in runs/signoff.csv
   ============  =======  ==========================================================

3 A table bit fed from the wrong copy
=====================================

``equiv`` found one register whose next state differs between the
synthesized and the final netlist, ``u_scheduler.u_tables.read_row_last[2]``,
and ``gatesim`` failed two runs on the final netlist only (wrong line
headers from cycle 4,444 of the random run). The cone of that register's D
pin was cut out of both netlists and proved against each other with Yosys
``sat``: it fails, and it passes once the final netlist's input
``table0[638]`` stands for the synthesized ``table1[638]``. The gate
``u_tables/_3679_`` reaches its flop through the buffer ``wire15692``, which
``repair_design`` had inserted and which also fed ``u_quarter0/scan_in[0]``.
In ``detail_place.odb`` the buffer is on ``table1[638]``; in ``cts.odb`` it
is on ``table0[638]``. The scan reorder in ``flow/cts.tcl`` follows a chain
through buffers, so it took the buffer's input for the next stage's entry
and moved it, with its logic load, to the run's new last flop. The reorder
now leaves the last flop of such a run in place (commit ebbed0e).

The partitions' scan inputs differ too, since the stitch feeds them from
the top's chains where the RTL ties them low. They are now held at 0 for the
proofs under ``[[inserted]]``: with ``scan_en`` low they reach only the SI
pins of the partition's scan flops, which the partition's own ``equiv``
proves.

4 Registers merged by synthesis
===============================

``rtl`` failed 356 registers. The same check on the synthesized netlist
alone failed 355 of them, so they come from synthesis, not from the layout.
Yosys had merged equal flops (``opt_merge``), among them the four
partitions' copies of each haul stage, so one flop drove all four long
wires; it had recoded the commit state machine from four bits to nine one-hot
bits; and arrays of registers had become memories, which renamed their bits.
The top now keeps its registers (``KEEP_REGISTERS``: ``--no-implicit-memories``,
``keep`` on every flop and ``synth -nofsm``). ``rtl`` passes on the
synthesized netlist made that way, which has 74,582 cells against 74,610.

5 Configuration
===============

``structure`` and ``crossings`` failed on items that the configuration did
not list: APB read-data bits 29 and 31, which no register field uses and the
ID value holds at 0; the two byte-address bits and the write-data bits
13 to 15 and 28 to 31, which no field reads; and the six chains that end on
APB flops and pass a ``pclk`` lockup latch on the way to ``scan_out``. With
entries for them (commit ebbed0e), ``--only structure,crossings`` passes on
this database.

6 Layout and timing
===================

The routing violations lie where the fourth pass's global routing had
overflowed, at the two edges of the centre column under the partitions
(x = 372 to 373 um and 470 um, y = 40 um). The slew misses, the setup miss
and most hold misses follow from the same wires and from the top's clock
tree. ``make report-slew`` on this database read 811.1 ps at SS on
``clk_gate_buffer_16/A``. A gate buffer stands at its group's centre and is
fed from beside its tree net's driver, so that feed crossed up to 254 um of
the band without a repeater; the partitions' clock buffers hang on the tree's
first-level nets, 267 um long. The next pass bounds clock wires to 100 um
(section 8).

The IR drop on VDD is 2.594% against the top's share of 2.5%, 18.2 mV at
(560.1, 110.2) um inside partition 2, with the bump array of this outline.

7 Own checks on the same database
=================================

``make OWN_SCAN_STAGE=final own-scan-top`` flushed all eight top chains
(4,676 and 4,677 flops) and the partitions' chains through the final
netlists of both levels with no error (``PASS scan_dongola_roi``). The DRC
deck's result is in section 9.

``make OWN_XCHECK_STAGE=final own-xcheck-netlist`` fails: the four-state
testbench requires ``scan_out`` to be known in every cycle from the start,
which held while the RTL tied it low, but in the final netlist each chain
ends on APB flops that have no reset, so ``scan_out`` stays unknown (1,133
errors). A copy of the testbench without that one check, outside the
project, passed on the same netlists: every control output is known after
reset. The check stays as it is and its miss is listed.

8 Changes that followed
=======================

Besides the fixes in sections 3 to 5, the fifth pass takes:

- a taller band, 63.45 um in place of 39.15 um, since 1,607 nets crossed the
  column's west edge and 1,614 its east edge at the fourth pass's global
  routing, against about 1,830 east-west tracks after adjustment there (the
  floorplan document, section 3.3);
- clock wires bounded to 100 um, with each partition's clock pin choosing its
  tree net with 55 ps for each repeater.

Every miss above stands in signoff/pending with its figure.

9 DRC
=====

The deck ran for 77 minutes on 323 of the die's 1,615 windows, which it
draws at random. It found 11 rules broken that stock blocks keep, each at
the places of the router's violations: ``M6.AUX.3`` (46), ``M4.S.2`` (26),
``V4.S.1-2-3`` (13), ``M5.S.2`` (10), ``V5.S.1-2-3`` (7), ``M4.AUX.3`` (6),
``M6.S.2``, ``V3.S.2`` and ``V6.S.1-2-3`` (4 each), ``M4.S.1`` and
``M7.S.2`` (2 each), at x = 372 to 373 um and 469 to 471 um, and round
(509.2, 16.4) um. Three of the four ``V6.S.1-2-3`` markers lie on vias of signal nets
that the routing check also reports (``clknet_leaf_126_clk_regs`` at
(470.83, 48.14) um, ``net10533`` at (474.19, 48.24) um), not in the grid's
arrays.

.. ==========================================================================
.. top_sixteenth_pass.rst : the top's ECO with its route check
.. ==========================================================================

=======================================================================
Run record: the sixteenth pass, the top's ECO checked on its routes
=======================================================================

1 Purpose
=========

On the fifteenth pass (``runs/top_fifteenth_pass.rst``) the top passed
every sign-off check but ``electrical``: three pins on net
``u_crossbar/_0948_`` read over the 320 ps slew limit at SS in both
modes, the worst ``u_crossbar/wire29282/A`` at 344.8 ps. The repeater
``wire29282`` came from the ECO's electrical repair, which estimates each
net that it changes from its placement (42 um here); the ECO's global
routing then took the net round a crowded area, and nothing checked the
electrical limits again before the detailed routing.

This pass adds that check to the ECO's repair session, runs the top's ECO
stage and finish again, and runs ``make signoff`` from a clean checkout
at both levels. The RTL, the constraints, the partition and the top's
stages up to its detailed routing are those of the fifteenth pass, and
were carried by content hash.

2 Cause and mend
================

The ECO's repair session (``flow/dongola_roi/eco.tcl``) repairs slew,
capacitance, setup and hold inside the router's incremental session,
with the changed nets estimated from their placement, and ends that
session, which routes the touched nets globally. The fifteenth pass's
log already listed the three pins over the limit in every later session's
report (``eco_flavour_shift``, ``eco_flavour``, ``eco_skew``), at the
same 344.8 ps as sign-off, but no session acted on them.

The mend, ``flow/dongola_roi/eco_route_electrical.tcl``, runs inside the
repair session once the router's session has ended and before the
detailed routing:

- It estimates the level's parasitics from the global routes
  (``estimate_parasitics -global_routing``) and reads the slew at SS at
  every pin of the 2,272 touched nets, against the least
  ``default_max_transition`` of the kit's libraries at SS (320 ps) less
  15%.
- A net over that limit gets a ``BUFx4f_ASAP7_75t_L`` beside its driver,
  which then drives the long wire; the new buffer is legalized with every
  other cell locked, the nets of every new or moved cell lose their
  wires, the router's session routes them, and the check runs again, up
  to three rounds. Clock nets and nets without a cell driver are reported
  and left as they are.

Two trials on the fifteenth pass's ECO inputs (a scratch folder, 12
threads, the session up to the end of global routing) set its form:

- Estimated one net at a time (``est::estimate_parasitic_net``),
  ``u_crossbar/_0948_`` kept its placement estimate (7.4 fF of wire, 117.1
  ps at ``wire29282/A``), although global routing gave it 140.8 um of
  wire. The level's estimate from the global routes gave 21.8 fF and
  311.1 ps.
- 311.1 ps from the global route against 344.8 ps from the extracted
  wires is 10.8% low, so the check's limit lies 15% below the slew limit
  (272 ps), not 10%.

The flavour swaps for hold after the routing (``eco_flavour.tcl``) also
weaken drivers, and no session routes or checks the wires after them, so
a swap to RVT now stays only where every pin on the cell's outputs stays
within the slew limit on the extracted wires.

3 Changes
=========

.. list-table:: Changes since the fifteenth pass's build
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 4ac8fbe
     - ``flow/dongola_roi/eco_route_electrical.tcl``, sourced by the
       top's ECO repair session (section 2); ``eco_flavour.tcl`` keeps a
       hold swap only where the cell's output pins stay within the slew
       limit; the Makefile hashes the new file into the ECO stage.
   * - 8696748
     - ``signoff/pending``: the electrical row comes off.

4 Commands and build
====================

.. code-block:: sh

   make THREADS=12 top                                         # commit 4ac8fbe
   make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release         # clean clone of commit 8696748

``make THREADS=12 top`` ran in the working checkout from 10:13 to 11:32
on commit 4ac8fbe: it found every stage up to date but the top's ECO
stage, whose inputs changed, and ran that stage with all its sessions,
the finish and the GDS. ``make -j2 signoff THREADS=12
SIGNOFF_FLAGS=--release`` then ran at 11:48 in a clean clone of commit
8696748 with ``build`` linked to the same folder: it found every stage up
to date and ran the partition's sign-off, the top's sign-off, the own
reports, the scan flush, the four-state check and the hand-off (section
7).

5 ECO
=====

The ECO's sessions up to its repair repeated the fifteenth pass's
exactly (12 threads both times): 17 clock drivers resized, 8 split and 9
clock gates delayed; 890 shift-mode hold buffers; 185 buffers of the
electrical repair on 161 nets, 7 of setup and 6 of hold in the functional
session. The route check then read:

.. code-block:: text

   eco route check: round 0, 2272 nets, 3 pins on 1 nets over their limit less 15% at SS on global routes
   eco route check: u_crossbar/wire29282/A on u_crossbar/_0948_ 311.1 ps (limit 320.0 ps)
   eco route check: u_crossbar/g_haul[2].u_beat.stage[475]$_DFF_P_/SI on u_crossbar/_0948_ 297.1 ps (limit 320.0 ps)
   eco route check: u_crossbar/g_haul[2].u_beat.q[127]$_DFF_P_/QN on u_crossbar/_0948_ 297.0 ps (limit 320.0 ps)
   eco route check: round 1, 2 nets, 0 pins on 0 nets over their limit less 15% at SS on global routes
   eco route check: 1 buffers added

The buffer is ``eco_route_buffer_0_029358`` (the resizer adds a number to
the name given), placed at its driver's output pin and moved 0.4 um by the legalization. The
detailed routing of every signal net ended with 0 violations after 6
iterations (38,586, 5,431, 3,981, 120, 5, 0), in 45.9 min at a peak of
35.3 GB. The flavour sessions gave one clock gate the LVT flavour
(``u_packetizer2/g_skid[8]``, 57.0 ps at SS), no cell the RVT flavour for
hold in either mode, and 80 cells the LVT flavour for setup; 23 of 31,079
clock pins read over 55 ps at SS after the routing. ``eco_skew.tcl`` set
its bound at 542.7 ps at SS, found 63 top sinks before 462.7 ps (the
earliest at 458.7 ps) and moved 8 clock cells to RVT. The finish reads
setup +10.00 ps at SS, hold +2.84 ps at FF, and no pin over the slew,
capacitance or fanout limits.

6 The project's own reports
===========================

All ran inside the ``make signoff`` of section 4, on the final netlists
and extracted parasitics of both levels.

.. list-table:: Own reports, sixteenth pass
   :header-rows: 1
   :widths: 30 12 58

   * - Report
     - Verdict
     - Figures
   * - Clock latency and skew (``make report-clocks``)
     - PASS
     - partition clock pins 278.5, 279.5, 283.9 and 278.7 ps at SS, spread
       5.5 ps against 15 ps (FF 5.2 ps, not judged); all sinks 463.2 to
       558.8 ps at SS, skew 95.6 ps; FF 279.3 to 357.5 ps, 78.2 ps
   * - Flat timing (``make report-flat``)
     - PASS
     - setup +10.0 ps at SS in the functional mode, +436.6 ps in the shift
       mode; hold +2.8 ps at FF in both modes; 0 failing endpoints
   * - Clock-path slew (``make report-slew``)
     - PASS
     - top 67.5 ps at SS, 64.9 ps at TT, 64.2 ps at FF at
       ``clk_tap_gates_3_1_74/A``; partitions 63.9 ps at SS; 0 pins over
       70 ps in every corner and mode
   * - Area (``make report-area``)
     - PASS
     - top hold buffers 6.38% (10,446 cells); partition 2.10%; no SLVT
   * - Scan flush
     - PASS
     - top: seven ``clk`` chains of 5,204 and 5,205 flops and the ``pclk``
       chain of 1,062, 0 errors; partition: four chains, 0 errors
   * - Four-state check
     - PASS
     - 0 unknown, 12 reads checked
   * - Hand-off
     - PASS
     - ``HANDOFF CHECK: PASS``

7 Sign-off
==========

Both sign-off runs are those of the ``make signoff`` of section 4, with
the release bars; ``make signoff`` exited with 0.

- Partition: **SIGNOFF PASS**, 29 checks, setup +23.0 ps at SS, hold
  +4.1 ps at FF, record 14 of 14.
- Top: **SIGNOFF PASS**, 30 checks; not applicable: frozen, antenna,
  rebuilt, faults. Slack 45 of 45 (setup +10.0 ps at SS, hold +2.8 ps at
  FF in both modes), electrical 13 of 13 (worst slew 287.2 ps at SS at
  ``u_crossbar/_8238_/A1``, worst capacitance 13.7 fF), clocks 16 of 16
  (clock pin slew at TT 48.5 ps, ``clk`` port skew 29.5 ps at SS), IR
  drop VDD 2.12% and VSS 2.11% at 282.7 mW, DRC, LVS, routing (0 opens,
  0 shorts), record 19 of 19.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3392 s
   PASS  slack        45 of 45 items passed, 3400 s
   PASS  clocks       16 of 16 items passed, 5227 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dongola_roi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

8 Failed, open or unchecked
===========================

- The route check reads the slew at SS alone, on the global routes; the
  extracted wires may still read more than the check's 15% margin
  allows. On this pass the worst routed slew at SS is 287.2 ps (sign-off),
  and the margin was set from one net (10.8% between the global route and
  the extracted wires).
- The route check estimates every net from the global routes once each
  round, replacing the extracted parasitics of the untouched nets; its
  figures on untouched nets are not used, and no step of the repair
  session after it reads timing.
- No session after the ECO's detailed routing adds or moves a cell, so a
  miss that the extracted wires alone show would still need another
  routing; the flavour sessions' reports list any pin over the limit.
- The tap delay buffer ``clk_tap_gates_3_1_74/A`` reads 67.5 ps at SS,
  2.5 ps inside the clock-path limit; the ECO leaves tap buffers as
  placed.
- The recorded setup slack in ``runs/signoff.csv`` (15.981 ps) and this
  pass's (10.0 ps) differ by 6 ps, within the record's tolerance of 20 ps;
  the record was not renewed.
- No ECO script became unused: ``eco_skew.tcl`` still runs (8 cells).

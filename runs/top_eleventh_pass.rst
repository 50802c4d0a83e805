.. ==========================================================================
.. top_eleventh_pass.rst : the release build through the ECO's clock fixes
.. ==========================================================================

=======================================================================
Run record: the top's eleventh pass, the clean-checkout sign-off again
=======================================================================

1 Purpose
=========

Release 1.0 (runs/release_1.0.rst) is the block as a clean checkout
builds it. Its top missed sign-off on two items, hold in the shift mode at
FF (-2.95 ps from ``scan_en``) and clock pin slew at TT (61.2 ps at one
``pclk`` register), and the project's own reports missed clock skew
(121.9 ps at SS) and clock-path slew (116.4 ps at SS at the top, 71.0 ps
in each partition). This record gives the causes of the top's four misses,
the ECO changes of commit d0ca2ff that address them, and the clean-checkout
``make signoff`` of that commit with the release bars, and a trial on the
partition for its 71.0 ps.

The pass meets three of the four: sign-off's shift-mode hold (+1.7 ps at
FF) and clock pin slew at TT (58.9 ps), and the own clock skew (89.4 ps at
SS). It gives **SIGNOFF FAIL** for the top on one new item, setup at SS by
-3.0 ps on two input paths from ``scan_in``, which hold buffers of the
ECO's shift-mode repair lengthened and which the ECO's functional sessions
read 11 ps better than sign-off (section 10); the partition gives
**SIGNOFF PASS**. The own flat timing reads the same paths at -18.4 ps,
and the own clock-path slew report still fails (89.4 ps at SS at a split
copy's input, 77.8 ps at TT at a trunk buffer, 71.0 ps in the
partitions). The design is not signed off.

2 Causes
========

The causes were read on the release build's final database and its
extracted parasitics (``final.odb``, ``final.spef``), in OpenROAD sessions
with the kit's SS or FF views and the constraints of the mode.

2.1 Clock-path slew behind wire repeaters
-----------------------------------------

Global routing's electrical repair had put five repeaters on the ``pclk``
tree of the band's west half. Each is a buffer of a cell outside the
ECO's list of clock buffer sizes (BUFx4, BUFx8, BUFx12f, BUFx16f), which
``choose_clock_drivers`` passes over:

.. table:: Buffers on clock nets outside the list of sizes (release build, SS)

   ===================  =========  =====  ================  ==========================================
   Buffer               Cell       Loads  Worst load slew   Far load
   ===================  =========  =====  ================  ==========================================
   ``wire14221``        BUFx6f     2      32.0 ps           \-
   ``wire14222``        BUFx6f     1      30.1 ps           \-
   ``wire14223``        BUFx4f     2      116.4 ps          ``clkbuf_leaf_15_pclk_regs_split_66/A``,
                                                            188 um west, driver output 84.4 ps
   ``wire14225``        BUFx10     3      65.4 ps           ``u_crossing/u_counter_sync.stage1[74]``
                                                            ``CLK``, 94 um east, driver output 25.5 ps
   ``max_length14226``  BUFx10     2      29.4 ps           \-
   ===================  =========  =====  ================  ==========================================

Behind ``wire14225`` the driver's own output slew is 25.5 ps, so the
94 um wire alone makes most of the 65.4 ps at SS (61.2 ps at TT, sign-off's
miss); a larger driver would not cure it.

2.2 Skew from early gated branches
----------------------------------

Of the top's 2,272 clock leaf groups, the 32 below 455 ps at SS all hang
from the eight record gates of ``u_scheduler/u_banks``
(``g_record[0..7].u_gate.u_icg``), each driving one root buffer and four
leaf buffers: 360 registers at 428.7 to 455.3 ps, against the top
registers' mean of 486.7 ps and the latest sink, a partition register, at
550.6 ps. Every other top sink was at 459 ps or later. The tree builder
balances gated branches coarsely, and the top's gate rounds had left these
eight about 55 ps early.

2.3 Shift-mode hold from the scan enable
----------------------------------------

With the shift constraints at FF on the release build's extracted wires,
the flow read +1.2 and +3.3 ps at ``u_station0/slice_input[83]`` and
``[87]`` SE from ``scan_en`` (sign-off -2.95 ps), and these two were the
only ``scan_en`` endpoints under 20 ps. The ECO's shift-mode session gives
a 10 ps margin to the clock pins of the registers behind the inputs, but
leaves ``scan_en`` out (``input_hold_skip``), since that margin on every
scan register's clock pin would reach every scan hop. The 4 ps between the
flow's and sign-off's readings is the input delay's reference register,
which each session chooses by its own arrivals.

3 Changes (commit d0ca2ff)
==========================

All three changes are in the top's ECO sessions alone, so that the
stages before the ECO keep their content hashes and the release build's
stages up to detailed routing are carried unchanged.

- ``flow/dongola_roi/eco_clock_choice.tcl`` (new), sourced by
  ``eco_extract.tcl``:

  - ``choose_clock_repeaters``: each buffer outside the list of sizes on a
    clock net, whose loads see more than 60 ps at SS, gives each load over
    that and more than 80 um away (along x and y) a chain of BUFx8,
    evenly spaced on the line to it, so that no wire of the chain is over
    80 um. On the release build: 2 buffers to
    ``clkbuf_leaf_15_pclk_regs_split_66`` (190.6 um), 1 to
    ``u_counter_sync.stage1[74]`` (93.3 um).
  - ``choose_gate_delays``: each clock gate whose registers' earliest
    arrival at SS lies more than 100 ps less a margin of 35 ps before the
    latest sink gets as many BUFx4 delay buffers after its output as bring
    its earliest register within that, each counted as 25 ps, capped so
    that its latest register stays 35 ps before the latest sink. The
    latest sink is the partitions' clock pin arrival plus the longest clock
    tree path of their slow views: 533.0 ps on the release build, where
    flat timing of both levels reads 550.6 ps, which the margin covers.
    On the release build: 2 buffers after seven record gates, 1 after
    ``g_record[3]`` and three sequencer gates of ``u_issue``.

- ``flow/dongola_roi/eco_clock.tcl`` applies the new lines of the list
  (``repeat`` and ``delay``) after the resizes and splits.
- ``flow/dongola_roi/eco_shift.tcl`` sets a minimum input delay of
  -10 ps on ``scan_en`` against the constraints' reference register, so
  that the scan enable's own paths take a 10 ps margin without it reaching
  the scan hops.
- ``Makefile``: the top's ECO stamp also hashes the files that its
  sessions source (``ECO_INPUTS.dongola_roi``); the partition's ECO stamp
  lists the same file as before and keeps its hash.

Before its first full run the choice was read on the release build's
routed database with its ECO extraction (``detail_route.odb`` and
``eco_before.spef``), and ``eco_clock.tcl`` and ``eco_shift.tcl`` ran on it
in a scratch folder (4 threads). There, before the changed nets were routed
and with the new nets read from their pins' load alone, the record gates'
registers read 485.8 to 495.1 ps at SS.

4 Commands and build
====================

The pass was built by ``make`` in a clean clone of commit d0ca2ff, with
``build`` pointing at a build folder of its own that held copies of the
release build's stages up to the top's detailed routing (partition
complete, top from synthesis through ``detail_route``). A stage reruns
when the content of its inputs changes; of all stages only the top's ECO
stage and those after it ran again:

.. code-block:: sh

   make THREADS=11 build/dongola_roi/final.gds
   # then, in the same clone after commit 9be926b (pending list only):
   make -j2 signoff THREADS=10 SIGNOFF_FLAGS=--release

``make`` printed ``inputs changed: build/dongola_roi/eco.sha256`` and
``inputs changed: build/dongola_roi/finish.sha256`` and ran no other
stage; the partition and the top's stages before the ECO are therefore
those of release 1.0 (runs/release_1.0.rst, section 2).

The top's pictures ``runs/dongola_roi_routed.png`` and
``runs/dongola_roi_small.png`` were drawn from this pass's final DEF
(``make runs/dongola_roi_routed.png runs/dongola_roi_small.png
BUILD_ROOT=`` this build); the partition's are those of its second
closure, which this pass keeps.

5 The top's ECO stage
=====================

.. list-table:: The ECO's sessions on the release build's routed top (11 threads)
   :header-rows: 1
   :widths: 25 12 63

   * - Session
     - Time
     - Changes
   * - ``eco_extract.tcl``
     - 4 min
     - 38 clock drivers over 60 ps at SS (35 resized, 3 split, as in release 1.0); 2 wire repeaters given chains (2 and 1 BUFx8); 11 clock gates given delay buffers (2 after seven record gates, 1 after ``g_record[3]`` and three ``u_issue`` sequencer gates); latest sink 533.0 ps at SS through the views
   * - ``eco_clock.tcl``
     - 1.5 min
     - 123 nets changed; legalization moved no cell more than 4.2 um
   * - ``eco_shift.tcl``
     - 5 min
     - 18 ps of hold uncertainty at the 4 partition clock pins, 20 ps at the clock pins of 1,509 registers behind the inputs, the scan enable's minimum delay at -10 ps; 735 endpoints under their margins, 687 hold buffers (release 1.0: 691 and 647); 1,363 nets changed
   * - ``eco.tcl``
     - 56 min
     - 163 slew violations, 190 buffers; 5 setup endpoints, 7 cells resized, setup -36.0 to +5.0 ps on the session's estimates; 2 hold buffers; 2,287 nets touched, 94,435 routed again, 38,092 violations after the first iteration, then 5,625, 4,319, 127 and 0 after the fifth; at most 35.6 GB
   * - ``eco_flavour_shift.tcl``
     - 3 min
     - shift mode, hold -2.7 ps with the margins, 6 cells to RVT, +0.1 ps
   * - ``eco_flavour.tcl``
     - 2 min
     - functional mode, setup -9.0 ps, 39 cells to LVT, +8.0 ps; hold +1.7 ps
   * - ``finish``, GDS
     - 4 min
     - setup +8.0 ps at SS, hold +1.7 ps at FF on the flow's extraction

6 Sign-off runs
===============

``make -j2 signoff THREADS=10 SIGNOFF_FLAGS=--release`` took 111 min and
exited with status 2: the top's sign-off run, the flat timing report and
the clock-path slew report failed.

The partition's release run (``signoff run signoff/roi_quarter.toml
--release --out build/signoff/roi_quarter -j 10``) gave **SIGNOFF PASS**,
29 checks, on the release build's partition, unchanged from release 1.0.

The top's release run (``signoff run signoff/dongola_roi.toml --release
--out build/signoff/dongola_roi -j 10``, 96 min) gave **SIGNOFF FAIL**:
29 checks passed, slack failed, frozen, antenna, rebuilt and faults not
applicable, record 19 of 19 within 2% of runs/signoff.csv.

.. table:: Top sign-off, release 1.0 against the eleventh pass

   ============================  ==================================  ==================================
   Item                          Release 1.0                         Eleventh pass
   ============================  ==================================  ==================================
   setup, SS, functional         +5.3 ps                             **-3.0 ps**, ``scan_in[4]`` to
                                                                     ``u_station0/slice_align[0]`` SI,
                                                                     2 of 54,672 endpoints
   setup, TT and FF              pass                                +155.2 ps, +232.2 ps
   hold, FF, functional          +1.8 ps                             +1.7 ps
   hold, FF, shift               **-2.95 ps** from ``scan_en``       +1.7 ps
   removal, shift, FF            +32.1 ps                            +31.9 ps
   clock pin slew, TT            **61.2 ps**                         58.9 ps at
                                                                     ``u_issue/g_stream[0].``
                                                                     ``u_sequencer/header_fields[49]``
   port skew, SS, ``clk``        16.1 ps                             17.1 ps
   electrical, worst slew        292.5 ps                            269.3 ps
   IR drop, VDD and VSS          2.12%, 2.11%                        2.12%, 2.11%
   power                         282.7 mW                            282.8 mW
   DRC, LVS                      pass                                pass (0 violations; traced LVS)
   cell area                     16,691 um2                          16,717 um2
   record                        19 of 19                            19 of 19
   ============================  ==================================  ==================================

The hand-off's check passed (``HANDOFF CHECK: PASS``). Its budgets report
fails the top's functional mode at SS on the same two input groups
(``scan_in[0..6]`` -18.4 ps, ``out_ready*`` -8.0 ps, against the mean
arrival of all registers); every other port group of both levels passes
at SS, TT and FF in both modes. The top's clock phase for ``clk`` is
464.5 ps at SS, 353.4 ps at TT and 290.0 ps at FF (release 1.0: 464.1,
353.0 and 289.7 ps). The scan flush of the final netlists passes (the
partition's 4 chains of 682 and 683 flops; the top's 7 ``clk`` chains of
5,204 and 5,205 and the ``pclk`` chain of 1,060, 0 errors), and so does
the four-state check (0 unknown reads).

7 The project's own reports
===========================

The own reports ran inside ``make signoff`` on the final databases
(``make reports``: flat timing of both levels, clock latency and skew,
clock-path slew, area).

.. table:: Own reports, eleventh pass against release 1.0

   ==========================  ===============================  ===============================
   Report                      Release 1.0                      Eleventh pass
   ==========================  ===============================  ===============================
   clocks, SS                  428.7-550.6 ps, skew 121.9 ps,   460.8-550.3 ps, skew 89.4 ps,
                               **fail**                         pass
   top registers, SS           428.7-514.4 ps                   461.5-514.7 ps (mean 487.5 ps)
   clocks, FF                  260.8-359.3 ps, skew 98.6 ps     274.2-359.0 ps, skew 84.8 ps
   partition pins, SS          264.6-274.2 ps                   264.2-273.9 ps
   clock-path slew, SS         116.4 ps at                      89.4 ps at
                               ``clkbuf_leaf_15_pclk_regs_``    ``clkbuf_0_u_packetizer1/``
                               ``split_66/A``, **fail**         ``out_clk_eco_clock_split/A``,
                                                                **fail**; partitions 71.0 ps
   clock-path slew, TT         97.8 ps, **fail**                77.8 ps at ``clk_trunk_east_9/A``,
                                                                **fail**
   flat setup, SS              +5.3 ps                          **-18.4 ps**, 3 endpoints
                                                                (``scan_in[4]`` to
                                                                ``u_station0/slice_align[0]``
                                                                SI; ``out_ready[2]`` to
                                                                ``u_packetizer2/next_valid``,
                                                                -8.0 ps)
   flat hold, FF               +1.8 ps in both modes            +1.7 ps in both modes
   flat hold, SS               +16.6 ps                         +16.6 ps
   ==========================  ===============================  ===============================

The skew now passes: the record gates' registers moved from 428.7 to
455.3 ps to within the top registers' span, whose earliest is now
461.5 ps, and the earliest sink is a stream buffer at 460.8 ps. The chains
took the two repeaters' loads off the top of the slew list; behind them
stand two older misses. One is the input of the split copy that the ECO
gave ``clkbuf_0_u_packetizer1/out_clk`` (split in release 1.0 too): the
gate ``u_packetizer1/u_out_gate.u_icg``, an ICGx1, now drives two BUFx16f
and reads 89.4 ps at its own output. The other is the trunk's
``clk_trunk_east_9/A`` (81.2 ps at SS, 77.8 ps at TT), 88 um along M6 from
``clk_trunk_east_8``, which read 80.4 ps on the tenth pass.

The flat setup miss is new: two hold buffers that the shift-mode session
added (``hold29678`` on ``scan_in[4]``, ``u_packetizer2/hold29693`` on
``out_ready[2]``, HB4xp67, about 110 ps each at SS) took 112.6 and 107.6 ps
from paths that had 94.2 and 99.6 ps of functional setup slack in release
1.0; section 10 gives why the functional sessions did not see it.

8 The four misses of release 1.0
================================

.. table:: Release 1.0's misses on the eleventh pass

   ==================================  ===================  ===================  ========
   Miss                                Release 1.0          Eleventh pass        Cause
   ==================================  ===================  ===================  ========
   shift-mode hold at FF (sign-off)    -2.95 ps             +1.7 ps              2.3
   clock pin slew at TT (sign-off)     61.2 ps              58.9 ps              2.1
   clock skew at SS (own)              121.9 ps             89.4 ps              2.2
   clock-path slew at SS (own)         116.4 ps (top),      89.4 ps (top),       2.1
                                       71.0 ps (partition)  71.0 ps (partition)
   ==================================  ===================  ===================  ========

The first three pass. The fourth moved to older misses behind the
repeaters (section 7) and stays open with the partition's, for which
section 9 gives a third attempt.

9 The partition's clock-path slew: a third attempt
==================================================

The partition's highest clock-path slew, 71.0 ps at SS at
``clkbuf_4_10_0_u_extractor0/coarse_clock/A`` in each copy, had been
missed twice: by the second closure's tree, built to 70 ps less a 10 ps
margin on placement estimates, and by a clock driver sizing after the tree
builder, which reached 60.5 ps on the routed wires but missed setup by
39.0 ps after a new placement of the tree (runs/top_ninth_pass.rst,
section 3.3).

The 71.0 ps lies on one net: the root buffer of ``u_extractor0``'s gated
coarse clock (``clkbuf_0_u_extractor0/coarse_clock``, BUFx12f, output
57.2 ps) drives 16 tree buffers at 59.0 to 71.0 ps. A trial on the routed
partition of the release build (``roi_quarter/eco.odb``, 4 threads, a
scratch folder, script outside the flow) gave that one buffer the next
size, BUFx16f, with every other cell locked, routed its two nets again
incrementally (0 violations after 24 min, against 49 after the first
iteration), and ran ``flow/finish.tcl``:

.. table:: Partition trial, one clock driver one size up (SS, extracted)

   ====================================  ==============  ==============
   Figure                                Release build   Trial
   ====================================  ==============  ==============
   root buffer output slew               57.2 ps         47.8 ps
   its 16 loads                          59.0-71.0 ps    49.7-63.4 ps
   highest clock-path slew, partition    71.0 ps         63.4 ps
   arrival at those loads                225.6-235.0 ps  225.2-234.8 ps
   setup, hold (finish's report)         +11.5, +4.9 ps  +11.5, +4.6 ps
   ====================================  ==============  ==============

The trial meets the 70 ps with 6.6 ps to spare and leaves the partition's
timing as it was. The sizing was then made a flow change (commit d29787b,
section 11): in its ECO stage the partition chooses, on its extracted
wires, the clock drivers whose loads see more than 65 ps at SS, resizes
them in a session of its own and routes their nets incrementally, before
its repairs. ``make THREADS=4 quarter`` in a clean clone of that flow, from
a copy of the release build's routed partition, chose the same one buffer
and gave:

.. table:: Partition built by make with the ECO's clock sizing (4 threads)

   ====================================  ==============  ==============
   Figure                                Release build   This build
   ====================================  ==============  ==============
   highest clock-path slew, SS           71.0 ps         63.9 ps
   setup, hold (finish's report)         +11.5, +4.9 ps  +23.0, +4.1 ps
   ``signoff run``                       SIGNOFF PASS    SIGNOFF PASS,
                                                         29 checks
   power                                 55.7 mW         55.6 mW
   ====================================  ==============  ==============

It is not in the eleventh pass: the partition's views change with it, and
with them the top's stages from the floorplan on, whose stamps hash the
partition's views; the top has not been built on it.

10 Setup on input paths: the flow against flat timing
=====================================================

An input's delay counts from the register whose clock arrival is nearest
the mean of the registers' (``at_mean_arrival`` of the sign-off's
constraint procedures, which leave hard blocks out of the mean). The same
path from ``scan_in[4]`` to ``u_station0/slice_align[0]`` SI reads:

.. table:: One input path in three sessions (eleventh pass, SS)

   ====================================  ==================================  ============  ========
   Session                               Reference register                  Its arrival   Slack
   ====================================  ==================================  ============  ========
   flat, both levels, SS alone           ``u_scheduler/u_tables/keys0[73]``  501.0 ps      -18.4 ps
   top with the partitions' views,       a register under                    485.5 ps      -3.0 ps
   SS alone (as sign-off reads it)       ``clk_tap_registers_2_0``
   top, SS and FF loaded (the ECO's and  ``u_packetizer3/out_data[28]``      474.6 ps      +8.0 ps
   ``finish``'s sessions)
   ====================================  ==================================  ============  ========

The flat session's mean takes in the partitions' 10,924 registers, which
arrive 20 to 63 ps after the top's mean; the top's own sessions see the
partitions as hard blocks and leave them out; and with two corners loaded
the choice is the register nearest the mean at both corners, which lies
earlier at SS. The ECO's functional repairs and flavour swaps therefore saw
the input paths 26.4 ps better than flat timing does, and the hold buffers
that the shift-mode session put on two input paths left them short.

A clock uncertainty on the clock pins of the registers behind the inputs
was tried first as the margin (30 ps more setup uncertainty at 1,509 pins):
it did not reach these paths, whose required time stayed at 1,375.7 ps,
since they start at a port. A second trial raised each input's maximum
delay of the constraints by 30 ps on the session's own reference, in the
functional flavour session alone, on a copy of this pass's ECO database
(scratch folder, 2 threads, outside make). It swapped 29 cells to LVT, and
the flat sessions of both levels on that database and this pass's
parasitics (flavour swaps change no wire) read:

.. table:: Flat timing after the trial's swaps

   ====================  ==================  ==================
   Mode, corner          Eleventh pass       Trial
   ====================  ==================  ==================
   functional, SS        setup -18.4 ps      setup +11.6 ps
   functional, FF        hold +1.7 ps        hold +1.7 ps
   shift, FF             hold +1.7 ps        hold +1.7 ps
   ====================  ==================  ==================

The trial is not in this pass: it changes an ECO session, and so the ECO
stage from its start.

11 Flow changes for the next pass
=================================

Two commits after this pass's record change the flow; neither has run
through the top:

- commit 1812d50, the top's ECO: the input setup margin of section 10 in
  ``eco.tcl`` and the functional flavour session; the scan enable's hold
  margin also in the last shift-mode session (review finding 8.11); the
  chains applied before the splits (8.1); the shift constraints in the ECO
  stamp (8.12);
- commit d29787b, the partition's ECO: the clock driver sizing of
  section 9, measured by ``make quarter`` and the partition's sign-off.

The top's ECO stage of commit 1812d50 was started on a copy of this
pass's routed top (``make THREADS=11``, oom score 1000, beside this pass's
sign-off); the kernel stopped it for memory in its detailed routing while
the sign-off ran. Its repairs had chosen 10 setup endpoints under the
input margin, resized 14 cells and inserted 65 hold buffers. Its second
start, after the sign-off, is section 13.

12 Failed, open or unchecked
============================

- Top sign-off: setup at SS, -3.0 ps on two input paths from ``scan_in``
  (section 10); in signoff/pending.
- Own flat timing: setup -18.4 ps at SS on the same paths and -8.0 ps from
  ``out_ready[2]``; the hand-off's budgets report fails the same two input
  groups. In signoff/pending.
- Own clock-path slew against 70 ps: 89.4 ps at SS at the input of the
  split copy of ``clkbuf_0_u_packetizer1/out_clk``, behind an ICGx1 that
  drives two BUFx16f since the ECO's split; 77.8 ps at TT and 81.2 ps at SS
  at ``clk_trunk_east_9/A``, 88 um of M6 from ``clk_trunk_east_8`` (the
  trunk's spacing is 100 um); 71.0 ps in each partition (section 9). In
  signoff/pending. The split rule does not size the split buffer's input
  driver, and the trunk needs a closer spacing at the tree stage; neither
  has a flow change yet.
- The conditional faults 8.1 to 8.3 of the review did not arise in this
  pass (doc/design_review.rst, section 8); 8.1 is fixed in the
  flow for the next pass, 8.2 and 8.3 are not.
- The gate delays were counted at 25 ps a buffer; the routed result
  (record registers from 428.7-455.3 ps to within the top registers' span,
  earliest top register 461.5 ps) is what ``make report-clocks`` read; the
  delay of each buffer was not measured on its own.
- Thread counts: ECO 11, sign-off 10; the stages before the ECO are those
  of release 1.0 (section 4).

13 The next pass's top ECO on this pass's routed top
====================================================

The top's ECO stage of commit 1812d50 ran again after this pass's sign-off
had ended, by ``make THREADS=12 build/dongola_roi/final.gds`` in a clean
clone of that commit, on a copy of this pass's build up to the top's
detailed routing (the partition of release 1.0, not that of commit
d29787b). It is not a clean-checkout build of any commit: with commit
d29787b the partition changes, and with it the top from its floorplan.

.. table:: The ECO of commit 1812d50 on the eleventh pass's routed top (12 threads)

   ==============================  ==============================================
   Session                         Result
   ==============================  ==============================================
   ``eco_shift.tcl``               735 endpoints, 687 hold buffers (the same);
                                   scan enable margin 10 ps
   ``eco.tcl``                     input margin 30 ps on 574 inputs; 10 setup
                                   endpoints, 14 cells resized; 65 hold buffers;
                                   94,569 nets routed again, 38,012 violations
                                   after the first iteration, 0 after the eighth
   ``eco_flavour_shift.tcl``       8 cells to RVT, hold -2.7 to +0.9 ps with the
                                   margins
   ``eco_flavour.tcl``             input margin 30 ps; 9 cells to LVT, setup
                                   +3.0 to +5.7 ps with the margin
   ``finish``                      setup +5.7 ps at SS; hold -1.3 ps at FF at
                                   ``u_station2/slice_input[92]`` D, in the
                                   session's own reading (two corners loaded)
   ==============================  ==============================================

On that database:

- ``make report-flat``: PASS; setup +5.7 ps at SS in the functional mode,
  +376.9 ps in the shift mode; hold +2.4 ps at FF and +16.6 ps at SS in
  both modes.
- ``signoff run signoff/dongola_roi.toml --only slack -j 8`` (21 min):
  slack PASS, 45 of 45 items, setup +5.7 ps, hold +2.4 ps (SIGNOFF PARTIAL,
  every other check not run).

``finish``'s session reads the pixel inputs' hold at FF from another
reference register than sign-off and flat timing do, and so reads -1.3 ps
where both read +2.4 ps; the input margin's call of ``at_mean_arrival``
after the parasitics are read chooses the reference again, so the ECO's
functional sessions, ``finish`` and sign-off each count the inputs from
their own register. The clocks, electrical, DRC, LVS, IR and record
checks have not run on this database, and its clock changes are those of
this pass.

.. ==========================================================================
.. scan_split.rst : the top's scan chains split by clock
.. ==========================================================================

================================================
Run record: the top's scan chains split by clock
================================================

1 Cause
=======

The fifth pass stitched eight top chains of 4,681 and 4,682 flops. Each
chain took a slice of the top's flops and two partition chains, and the
stitch moved the ``pclk`` flops of a chain to its end, so that a chain
changed clock once, from ``clk`` to ``pclk``. Six chains therefore ended
on APB flops, and a lockup latch stood wherever the clock changed and at
every chain's end. The fifth pass's tree database held twelve of them.

.. table:: Lockup latches of the fifth pass (``flow/reports/scan_paths.tcl`` on its ``cts.odb``)

   ==============================================  ======  =====================================
   Latches                                         Clock   Place in the chain
   ==============================================  ======  =====================================
   ``scan_lockup_2_1``, ``3_2``, ``4_3``, ``5_4``  clk     from ``clk`` flops to ``pclk`` flops
   ``scan_lockup_0`` to ``scan_lockup_5``          pclk    from APB flops to ``scan_out``
   ``scan_lockup_6``, ``scan_lockup_7``            clk     from ``clk`` flops to ``scan_out``
   ==============================================  ======  =====================================

Chains 0 and 1 entered their APB flops straight from a partition's scan
output, with no latch of the top's own. Three failures followed from this
structure, all recorded on the routed fifth pass
(runs/top_fifth_pass.rst):

- Setup at SS on the scan inputs of ``u_apb/stage_table``. The functional
  constraints hold ``scan_en`` at 0, but the ``SDFH`` cell's setup check at
  ``SI`` has no condition on ``SE``, so every hop is timed. A hop from a
  ``clk`` latch to a ``pclk`` flop is timed as a crossing of one ``clk``
  period: -57.1 ps at sign-off. The same report on the tree database
  shows it as below.
- Hold at FF on ``scan_out`` in the functional mode, -60.1 ps. The port's
  budget counts against ``clk``, and the ``pclk`` latch that drives it
  cannot be repaired against another clock.
- The four-state check (``make own-xcheck-netlist``) reads ``scan_out`` in
  every cycle from the first, before any reset, and the chains ended on
  APB flops without reset: 876 errors.

The tool's lines for the first two, on the fifth pass's tree database
(placement estimates, slow and fast corners)::

   u_apb/stage_table[541]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 10296.20 10359.73  -63.54 (VIOLATED)
   u_apb/stage_table[511]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 10295.24 10354.70  -59.46 (VIOLATED)
   scan_out[6] (output)                 1177.74 1201.36  -23.62 (VIOLATED)
   u_crossing/u_counter_sync.stage1[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  362.84  229.67 -133.17 (VIOLATED)

2 Fix
=====

No chain changes clock, as the architecture plan's section 13.3 states.

- ``flow/scan_stitch.tcl`` groups the flops by the clock port behind their
  clock pins. ``pclk`` has chain 7 alone (``clock_chains`` in the top's
  settings), and the ``clk`` flops with the sixteen partition chains fill
  chains 0 to 6, cut to equal lengths.
- Each partition chain goes to the ``clk`` chain whose flops lie nearest to
  its pins, with 20 um added for each partition chain that the top chain
  already has, and a row-shaped chain takes its partition chains from east
  to west as its return half passes under their pins. A chain leaves a
  partition through the partition's lockup latch, half a cycle late, with
  about 320 ps spent inside the partition, so the next top flop must be
  close. Three earlier versions of this step were run and dropped
  (section 4): name order within a chain joined ``u_quarter1/scan_out[3]``
  straight to ``u_quarter2/scan_in[0]`` across the centre column (788 ps of
  slew at the pin, -34.4 ps of setup at detailed placement); an even share
  in name order joined quarter 3 straight to quarter 2 (-39.2 ps after the
  tree's repair, with quarter 3's clock pin 127 ps late); two to a chain
  sent chain 6 of the centre column out to quarter 3 and back (-27.7 ps
  after the tree's repair, ``u_quarter3/scan_out[3]`` to
  ``u_packetizer3/buffer_write_address[0]``).
- Each top chain ends on a flop that its own domain's reset clears within
  four clock edges. ``flow/scan_reset.tcl`` holds one domain's reset net
  active, with ``scan_en`` and ``test_mode`` low, and finds the flops whose
  data input is then constant and whose clock gates are open; each edge
  adds the flops fed by those already found. Each domain is held alone, so
  a synchroniser's first stage never qualifies. Of each chain's cleared
  flops, the one nearest its ``scan_out`` pin moves to the end.
- ``scan_out`` passes an AND gate with ``test_mode`` beside its pin. The
  four-state check reads ``scan_out`` in the 20 cycles before reset too,
  and no flop is known there. Without the gate the check found 25 unknown
  values, all in cycles 1 to 20, and none after reset (netlist of section
  3 with the gates replaced by buffers). In test mode the gate passes the
  chain, so the scan flush is unchanged.
- No lockup latch is left at the top. Hops between branches of the tree
  are put in leaf order after the tree and repaired for hold in the shift
  mode. Each partition chain still leaves its partition through the
  partition's own latch.
- The scan reorder after the tree (``flow/cts.tcl``, scan-order section)
  forms runs of one clock only and keeps every chain's last flop, which
  the stitch chose for its reset. It follows a chain through the new gate.
- The floorplan check (``flow/check_floorplan.tcl``) traces every chain and
  faults a chain that changes clock, a ``pclk`` flop off chain 7 or a
  ``clk`` flop on it, ``clk`` chains more than 10% apart, and a top chain
  that does not end on a flop cleared within four reset edges.
  ``make check-scan-top-fails`` writes a copy of the placed top
  (``tests/cases/scan_top_bad.tcl``) with a tenth of chain 0's own flops
  moved into chain 1 and one ``pclk`` flop moved into chain 1 too, and the
  check must reject both.
- Constraints: ``scan_in[7]`` and ``scan_out[7]`` count against ``pclk``
  in both modes, 4,000 ps each way, as the APB ports. Chains 0 to 6 keep
  500 and 300 ps against ``clk`` in the functional mode.
- Sign-off configuration: the ``[[allow]]`` entry for latches and the two
  ``[[crossing]]`` entries from the lockup latches to ``scan_out`` are
  removed, since the top's netlist holds no latch and no scan path crosses
  between the clocks. A name that matches nothing fails there, so the
  entries could not stay.

The partition's own stitch is unchanged: its ``scan_stitch.odb``, rebuilt
with the new script from its ``place.odb``, is byte-identical to that of
its first pass.

3 Why the earlier exceptions matched no path
============================================

Commit dae5c3f gave the scan hops between the clocks four exceptions in
the functional constraints, for example::

   set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -through [get_pins scan_lockup_*/Q] -to [get_clocks pclk]
   set_false_path -hold -from [get_clocks clk] -through [get_pins scan_lockup_*/Q] -to [get_clocks pclk]

and commit d497741 took them back, because sign-off's exceptions check
found that they matched no path, with the cause not found. The four were
put back into a scratch copy of the functional constraints and read on the
fifth pass's ``cts.odb`` in two ways:

- In an OpenROAD session of the flow, they apply. The hop from
  ``scan_lockup_4_3`` to ``u_apb/stage_table[511]/SI`` moves from the
  ``pclk`` group (-59.5 ps) to the path-delay group, timed against the
  1,000 ps bound (+683.5 ps), and the hold paths from ``scan_lockup_0`` to
  ``scan_out[0]`` are gone.
- ``signoff run signoff/dongola_roi.toml --early build/pass5/dongola_roi/cts.odb``
  reports them as before::

     FAIL  exceptions   2 of 3 items passed, 224 s
             fail paths: 4 of 19 exceptions match no path in any mode: set_max_delay at flow/constraints/dongola_roi_func.sdc:101, ...

A second early run with single forms of the same exception showed which
form sign-off counts. The count of covered endpoints is sign-off's own
(``covers`` in its audit of the functional mode at SS).

.. table:: Endpoints that sign-off counts for each form of the exception

   ====================================================================  =========
   Form                                                                  Endpoints
   ====================================================================  =========
   ``-from`` clock, ``-through`` latch ``Q``, ``-to`` clock (dae5c3f)    0
   ``-through`` ``scan_lockup_4_3/Q``, ``-to`` ``pclk``                  1
   ``-from`` cell ``scan_lockup_5_4``, ``-to`` ``pclk``                  1
   ``-from`` ``clk``, ``-to`` pin ``u_apb/stage_table[436]$_DFF_P_/SI``  1
   ``-from`` cell ``scan_lockup_0``, ``-to`` port ``scan_out[0]``        1
   ``-from`` ``clk``, ``-through`` ``scan_lockup_3_2/D``, ``-to`` pclk   0
   ====================================================================  =========

Each of these hops starts at the lockup latch itself. Sign-off counted
every single form that names the latch, its output or its clock, but not
a launch clock together with the latch's own output as a through point,
which is the form of all four exceptions. OpenSTA starts such a path at
the latch's clock pin, passes the output after it, and so applies that
form. The rule inside sign-off was not read; the runs show that the cause
is the form of the exceptions, not a lack of paths. A path into a latch's
data pin ends there, so the last form matches in no tool. On the
synthesized netlist, which sign-off's early run in CI reads, no latch
exists at all, so the four named no pin there either.

None of these exceptions is needed now. No scan path crosses between
``clk`` and ``pclk`` and the top has no lockup latch, so none was put back.
Every exception left in the top's constraints is a designed crossing or a
reset bound, and each keeps its written reason.

4 Runs
======

Every run below used 3 threads and the flow of the commit named for its
folder. The top was run stage by stage from the
fifth pass's synthesized netlist in ``build/s6/dongola_roi``, with the
commands that ``make -n BUILD_ROOT=build/s6 QUARTER=build/roi_quarter
THREADS=3 build/s6/dongola_roi/detail_place.odb`` prints, on the partition
views of its first pass; its ``place.odb`` came out byte-identical to the
fifth pass's. From that ``place.odb``, each version of the stitch ran
``scan_stitch``, ``detail_place``, ``cts`` and ``cts_repair`` in a folder of
its own, with the repository's ``flow/cts.tcl``; the final one also ran
``shift_hold`` with the shift-mode constraints.

.. table:: Versions of the stitch, each from the same placement

   ==============  =======  ====================================  =====================================
   Folder          Commit   Partition chains                      Outcome
   ==============  =======  ====================================  =====================================
   ``s6/try``      707d5b2  even share, name order in a chain     q1 to q2 hop, -34.4 ps at placement
   ``s6``          b313833  even share, east to west in a chain   q3 to q2 hop, -39.2 ps after repair
   ``s6/v3``       2de2378  two to a chain, rest to the last      q3 to centre column, -27.7 ps after
                                                                  repair
   ``s6/v4``       47c3f6b  to the nearest chain, 20 um a chain   kept; figures below
   ==============  =======  ====================================  =====================================

.. table:: Stages of the final run, 3 threads

   ==============  ========  ==================================================
   Stage           Time      Result
   ==============  ========  ==================================================
   floorplan       0.3 min
   scan_swap       0.4 min
   tapcell         0.3 min
   pdn             3.8 min
   place           23.5 min  byte-identical to the fifth pass's ``place.odb``
   scan_stitch     0.9 min   chains of 5,199 (six), 5,198 and 1,060 flops
   detail_place    7.3 min   worst setup +17.4 ps, hold -20.7 ps
   cts             8.2 min   25,337 flops of 30 runs put in leaf order
   cts_repair      3.2 min   worst setup +5.8 ps, hold 0.0 ps
   shift_hold      2.3 min   shift mode: worst hold +4.3 ps (fifth pass +3.3 ps)
   ==============  ========  ==================================================

The checks and reports that gave the figures of section 5, on
``build/s6/v4/dongola_roi``:

- ``make -o build/s6/v4/dongola_roi/detail_place.odb BUILD_ROOT=build/s6/v4
  QUARTER=build/roi_quarter THREADS=3 check-floorplan-dongola_roi
  check-scan-top-fails``, and the floorplan check again with
  ``PLACED_DB`` set to ``cts_repair.odb``.
- ``flow/reports/scan_paths.tcl`` with ``STAGE=cts`` and
  ``STAGE=cts_repair``, and on ``build/pass5/dongola_roi`` with ``STAGE=cts``
  and the functional constraints of commit b81be83: functional mode,
  placement estimates, propagated clocks, setup at SS and hold at FF.
- ``make -f tests/own/own.mk own-xcheck-netlist
  OWN_TOP=build/s6/v4/dongola_roi OWN_XCHECK_STAGE=detail_place``, with the
  top's netlist written from ``detail_place.odb`` and the partition's
  final netlist in ``OWN_QUARTER``.
- ``make -f tests/own/own.mk own-scan-top OWN_TOP=build/s6/v4/dongola_roi
  OWN_SCAN_STAGE=cts``, with the partition's ``final.odb`` as its stage.
- ``signoff run signoff/dongola_roi.toml --early`` on ``s6``'s
  ``cts.odb`` and on the synthesized netlist, ``-D top=build/s6/dongola_roi``.

5 Results
=========

The table compares the fifth pass with the final run. Figures at the tree
stages are on placement estimates.

.. table:: Scan structure and its paths, before and after the split

   ==========================================  ===================================  ===================================
   Figure                                      Fifth pass                           Split, final run
   ==========================================  ===================================  ===================================
   chains, flops                               8 of 4,681 and 4,682                 7 of 5,198 and 5,199 (0.0% apart),
                                                                                    1 of 1,060 on ``pclk``
   chains that change clock                    6                                    0
   lockup latches at the top                   12                                   0
   last stage before ``scan_out``              latch, 6 on ``pclk``                 flop cleared at reset edge 1 to 4,
                                                                                    then the ``test_mode`` gate
   setup at SS, scan inputs of APB flops       -63.5 ps (tree), -57.1 ps (routed,   +5,678.8 ps (tree)
                                               sign-off)
   scan paths between ``clk`` and ``pclk``     4 latches' hops, 6 latches to        none, at SS and FF
                                               ``scan_out``
   ``scan_out``, functional mode               setup -23.6 ps at SS (tree), hold    no path
                                               -60.1 ps at FF (routed, sign-off)
   worst setup and hold after the tree's       -16.4 ps (APB scan input and         +5.8 ps, 0.0 ps
   repair (``cts_repair`` report)              ``scan_out[6]``), -5.1 ps
   four-state check, ``scan_out``              876 errors (final netlists)          0 errors (placed netlist)
   scan flush, shift of every chain            pass (final netlists)                pass, 0 errors (``s6``, tree)
   scan flush, capture                         pass (final netlists)                824 errors (``s6``, tree), see below
   sign-off early, exceptions and SDC          not run here                         pass, 15 of 15 matched (``s6``)
   longest chain, shift of one load at 10 ns   4,682 flops, 46.8 us                 5,199 flops, 52.0 us
   ==========================================  ===================================  ===================================

The only paths left between the clocks in the functional mode are the
designed crossings, in the path-delay group (worst +784.5 ps against their
bounds at SS). The longest chain is 11.0% longer, as the review of the
closure plan expected.

The flush of ``s6`` (commit b313833, same chain ends, clocks and gates as
the final run) shifted every bit through all eight chains with no error,
so the chains, the ``pclk`` chain, the chain ends and the ``scan_out``
gates are whole. Its capture check failed 824 times; the 20 that it
prints are all ``u_scheduler/u_tables/table0`` flops, among them the chain
end ``table0[560]``::

   ERROR 54573.0 ns: capture: chain 3 position 5197 (kind 0) gave 0, expected 1
   ERROR 55203.0 ns: capture: chain 3 position 5134 (kind 0) gave 0, expected 1

These flops take the staged table from ``u_apb/stage_table`` in ``pclk``.
The testbench drives ``pclk`` from ``clk``, Icarus runs without delays, and
the netlist was taken before any hold repair, so a ``pclk`` flop on a
shallower tree can change before a ``table0`` flop samples. The fifth pass
passed the same check on its final netlists, after hold repair. This is
the most likely cause, but it was not proven: the flush of the final run's
``cts`` netlist and of its ``shift_hold`` netlist (after the shift-mode hold
repair) had not ended when this record was written
(``build/s6/own_v4`` and ``build/s6/own_v4sh``).

At the tree stage, before repair, hold at FF misses by up to 96.5 ps on
scan hops (``u_station3/capture_data[221]/SI``), as the fifth pass did at
that stage (-133.2 ps); the repair after the tree closes them to 0.0 ps
on placement estimates.

6 What went unchecked
=====================

- Nothing was routed and no whole sign-off run was made with the split.
  The routed figures that the fifth pass missed (setup -57.1 ps at SS,
  ``scan_out`` hold -60.1 ps at FF) are shown gone only at the tree stages,
  on placement estimates.
- The four-state check ran on the placed netlist and the scan flush on the
  tree database's netlist, with the partition's final netlist; neither ran
  on final netlists of a routed pass. The capture part of the flush failed
  on the ``s6`` tree netlist (section 5), and the flushes of the final run
  had not ended when this record was written.
- No lockup latch was put inside a top chain. Whether a hop between distant
  branches of the tree needs one was not judged; the hold repair after the
  tree covers those hops, as before.
- The AND gate on ``scan_out`` goes beyond the architecture plan's section
  13.3, which asks only for chains that end on flops cleared by reset; it
  has not had the plan's review.
- Chain 7's functional budgets of 4,000 ps against ``pclk`` follow the APB
  ports; the specification gives no scan port budget.
- The 20 um weight per partition chain was chosen once and not varied; it
  puts five partition chains each on chains 4 and 5 and none on chains 0
  and 6.

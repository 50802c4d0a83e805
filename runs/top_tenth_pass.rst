.. ==========================================================================
.. top_tenth_pass.rst : the ninth pass through the ECO with shift repair
.. ==========================================================================

====================================================================
Run record: the top's tenth pass, the ECO with the shift-mode repair
====================================================================

1 Purpose
=========

The ninth pass (runs/top_ninth_pass.rst) missed sign-off on one item,
removal at the core reset synchroniser from ``rst_n`` in the shift mode at
FF (-0.24 ps), which the ECO's functional hold repair did not see. The
tenth pass is the ninth pass's ECO database (``build/eco9/dongola_roi/eco.odb``,
before fillers) through the top's ECO stage of commit e5d4c38, which
repairs the shift mode's hold in a session of its own before the
functional repairs (runs/top_ninth_pass.rst, section 10).

The pass ran outside make, with the stage commands that make prints, in
``build/eco10/dongola_roi`` from a copy of the flow of commit e5d4c38
(the copy and the commit's flow differ in no file), ``build/q7`` holding
the partition's views of its second closure. Its first three sessions
(extraction, clock drivers, shift-mode repair) ran first as the test of
section 10 of the ninth pass's record, with 3 threads; the rest ran with
11 threads from their outputs.

2 The ECO run
=============

.. list-table:: The ECO's sessions on the ninth pass
   :header-rows: 1
   :widths: 25 12 63

   * - Session
     - Time
     - Changes
   * - ``eco_extract.tcl``
     - 2 min 49 s
     - 2 clock drivers over 60 ps at SS: a clock gate of ``u_packetizer0`` resized (60.4 ps), the leaf of ``header_clk`` split (60.7 ps, already BUFx16f)
   * - ``eco_clock.tcl``
     - 1 min 3 s
     - 7 nets changed
   * - ``eco_shift.tcl``
     - 4 min 29 s
     - 18 ps of hold uncertainty at the 4 partition clock pins and 20 ps at the clock pins of 1,511 registers behind the inputs; 557 endpoints under their margins, 543 hold buffers; the removal check from ``rst_n`` -2.4 to +36.6 ps with its margin; 1,083 nets changed
   * - ``eco.tcl``
     - 61 min 18 s
     - on the functional constraints: 15 slew violations, 18 buffers; 5 setup endpoints (-53.4 ps at ``u_packetizer0/u_next_gate.u_icg/ENA`` on the session's estimates), 1 cell to a faster flavour, +8.4 ps; no hold violation; 1,122 nets touched and 94,408 routed again, 38,323 violations after the first iteration, then 5,832, 4,195, 144, 20 and 0 after the sixth; at most 36.5 GB
   * - ``eco_touchup_extract.tcl``
     - 57 s
     - \-
   * - ``eco_flavour_shift.tcl``
     - 3 min 18 s
     - shift mode: hold +4.5 ps with the margins, no swap
   * - ``eco_flavour.tcl``
     - 2 min 6 s
     - functional mode: no swap
   * - ``finish``
     - 3 min 34 s
     - \-

``finish`` reports, on its own extraction with the constraints'
uncertainty, setup +16.0 ps at SS and hold +4.8 ps at FF in the functional
mode. Read with the kit's TT views on the final database (``sta``
session, not sign-off), no register clock pin is over 60 ps: 51.0 ps at
most, at ``u_scheduler/u_tasks/task_row[9]`` (ninth pass 58.2 ps).

3 The project's own reports
===========================

Run on the tenth pass's final netlists and parasitics with the partition's
second closure, as for the ninth pass (``make
REPORT_TOP_DIR=build/eco10/dongola_roi REPORT_QUARTER_DIR=build/roi_quarter
report-slew report-clocks report-area``, then ``report-flat``), with
``build/dongola_roi`` pointing at ``build/eco10/dongola_roi``.

.. table:: Own reports on the tenth pass

   ============================  ==========  ================================================
   Report                        Result      Figures
   ============================  ==========  ================================================
   flat timing, SS               pass        setup +11.6 ps (functional), +350.4 ps (shift);
                                             hold +14.7 ps; 0 endpoints untimed
   flat timing, FF               pass        hold +4.5 ps in both modes; setup +174.4 ps
   clocks, SS                    pass        36,471 sinks 458.6 to 556.2 ps, skew 97.6 ps;
                                             partition pins 268.0 to 279.8 ps (11.8 ps apart);
                                             stream buffers 11.1 to 33.4 ps ahead of the top's
                                             registers
   clocks, FF                    pass        272.5 to 363.1 ps, skew 90.7 ps
   clock-path slew, 70 ps        fail        SS: 80.4 ps at ``clk_trunk_east_9/A``, partitions
                                             71.0 ps; TT: 77.2 ps at the trunk, partitions
                                             60.4 ps; FF: 77.0 ps at the trunk, partitions
                                             58.2 ps
   area                          pass        hold buffers 5.78% of the top's standard-cell
                                             area (9,414 cells); no SLVT
   ============================  ==========  ================================================

The trunk's input behind the centre net read 79.1, 75.5 and 80.4 ps at SS
on the eighth, ninth and tenth passes, whose routings of that net differ:
its ten tap loads make the slew, as runs/top_ninth_pass.rst, section 2
found, and the flow's feed buffers (section 3.2 there) are not in these
passes.

4 Four-state check, scan flush and hand-off
===========================================

On the tenth pass's final netlists, with ``build/dongola_roi`` pointing at
``build/eco10/dongola_roi``: ``make OWN_XCHECK_STAGE=final
own-xcheck-netlist`` passes. ``make handoff HANDOFF_DIR=build/handoff10
THREADS=2`` built the views and reports of both levels in 15 min 33 s, and
its check passed (``HANDOFF CHECK: PASS``); doc/integration.rst takes its
figures from it (run H10). The scan flush of section 6 runs beside the
sign-off of section 5.

5 Sign-off
==========

The first whole recorded run on the tenth pass was stopped after 45
minutes: the pass's build folder held no ``synth.v``, the netlist of
synthesis, which the ECO does not write and the ninth pass's folder had
taken from the eighth's, so ``size``, ``equiv`` and ``gatesim`` ended in
errors. The file, byte for byte the same in the seventh, eighth and ninth
passes' folders, was copied from the ninth pass's, and the run was started
again: ``signoff run signoff/dongola_roi.toml -D top=build/eco10/dongola_roi
-D quarter=build/roi_quarter --record -j 10 --out build/signoff/e10_full``.
The removal row of the ninth pass was taken off signoff/pending before
both runs, since the flow's own timing reads that check at +36.6 ps with
its margin.

The second run took 95 min (the last check at 4,360 s, then routing,
grid, levels and goals). Verdict: **SIGNOFF PASS**, 29 checks passed, and
frozen, antenna, rebuilt, faults and record not applicable (the record
check wrote 17 figures to runs/signoff.csv).

.. table:: Sign-off of the tenth pass

   ============================  ========  ===================================================
   Check                         Result    Figure
   ============================  ========  ===================================================
   slack                         pass      45 of 45 items; setup +16.0 ps at SS
                                           (``u_packetizer2/u_buffer.u_macro/addr_in[1]``);
                                           hold +2.6 ps at FF in both modes (``pix_data[394]``
                                           to ``u_station3/slice_input[10]``), +14.7 ps at SS;
                                           removal in the shift mode at FF +33.3 ps
                                           (``presetn``; ninth pass -0.24 ps from ``rst_n``);
                                           output hold +30.3 ps at FF
   clocks                        pass      clock pin slew at TT 51.0 ps, 0 of 26,573 pins over;
                                           port skew 17.1 ps (``clk``) at SS
   electrical                    pass      0 pins over; worst slew 274.7 ps at SS
   drc                           pass      357 of 1,785 windows; no rule beyond a stock block's
   lvs                           pass      traced, 7 items
   ir                            pass      VDD 1.93% (13.5 mV), VSS 1.92% (13.4 mV)
   power                         pass      262.8 mW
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

6 Scan flush
============

``make OWN_SCAN_STAGE=final own-scan-top`` on the tenth pass's final
netlists passed: 8 chains (7 of 5,204 or 5,205 flops on ``clk``, 1,060 on
``pclk``), 0 errors.

7 Failed, open or unchecked
===========================

- The project's clock-path slew report fails on the trunk's input
  ``clk_trunk_east_9/A`` (80.4 ps at SS against the constraints' 70 ps)
  and on the partition's ``clkbuf_4_10_0_u_extractor0/coarse_clock/A``
  (71.0 ps at SS); the trunk's feed buffers of the committed flow have not
  run through routing.
- Hold at FF is +2.6 ps at a pixel input, whose delay counts from a
  reference register that sign-off and the flow may choose 8 ps apart;
  the ECO's functional repair has no input margin.
- The database was made outside make, from the ninth pass's, which came
  from a copy of the flow before the review fixes of
  runs/top_ninth_pass.rst, section 4. The clean-checkout ``make signoff``
  of the committed flow (release 1.0) has not finished: it was started
  from commit 1c3f387 and had built the partition when this record was
  written.

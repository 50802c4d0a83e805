.. ==========================================================================
.. first_placement.rst : first placement of the partition and the top
.. ==========================================================================

=========================================================
Run record: first placement of the partition and the top
=========================================================

1 Runs
======

Both levels were taken through detailed placement on the RTL of the first
synthesis record, with eight threads::

    make quarter
    make top

Every slack below is at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
30 ps of setup uncertainty, ideal clocks and wires estimated from placement.
Hold is before any clock tree and is shown only for completeness. The banks
and stream buffers have a typical view only, so these figures are estimates.

2 Results
=========

The table gives the figures of the last run of each level.

.. table:: Placed levels

   ===============  ========  ========  ============  =========  =============  ===========
   Level            Cells     WNS (ps)  TNS (ps)      Hold (ps)  Utilization    Run time
   ===============  ========  ========  ============  =========  =============  ===========
   ``roi_quarter``  12,428    +109.3    0             -14.3      52.0% / 52.2%  4 min
   ``dongola_roi``  78,497    -170.7    -7,064.9      -10.1      80.8% / 81.2%  21 min
   ===============  ========  ========  ============  =========  =============  ===========

Utilization is at the floorplan, with the scan flops, and after placement,
and the top's counts the partitions as macros. The partition's scan chains
hold 680, 681, 680 and 680 flops, the top's 4,613 each, the partitions'
chains included. The top was placed from the RTL that gave the 'as placed'
count of the first synthesis record, and its RTL has changed since. Global
placement of the partition ended at an overflow of 0.099, with 2.2% of the routing tiles
estimated over capacity, in the pin channels of the banks.

``signoff run --early`` gave SIGNOFF PARTIAL on both placed levels, and on
the top's synthesized netlist, with lock, taps, sdc, constrained and
exceptions passing:

.. code-block:: text

    PASS  placement    2 of 2 items passed, 3 s
    PASS  exceptions   3 of 3 items passed, 52 s
    PASS  constrained  19 of 19 items passed, 52 s
    PASS  sdc          20 of 20 items passed, 52 s
    SIGNOFF PARTIAL roi_quarter (not signed off): 5 passed

    PASS  placement    2 of 2 items passed, 11 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 105 s
    PASS  sdc          21 of 21 items passed, 106 s
    SIGNOFF PARTIAL dongola_roi (not signed off): 5 passed

``make ci`` took 12 min 27 s on eight threads from a clean copy, the
partition's flow and checks included.

3 Top-level paths that miss the target
======================================

The partition meets the target of -50 ps with 159 ps to spare. The top does
not. Its 130 failing endpoints fall into the groups below, each with its worst
slack and the number of endpoints.

.. table:: Failing groups of the top

   =========  =========  ======================================  ===========================================
   Slack      Endpoints  From                                    To
   =========  =========  ======================================  ===========================================
   -170.7     97         ``u_packetizer*`` buffer read control   ``u_packetizer*`` fill data
   -60.0      5          ``u_issue``                             ``u_packetizer*``
   -35.1      7          ``u_issue`` stream sequencers           ``u_issue`` stream sequencers
   -35.0      17         ``u_scheduler/u_tables``                ``u_scheduler/u_tasks``
   -27.6      1          ``scan_lockup_7``                       ``scan_out[7]``
   -14.8      2          ``u_packetizer*``                       ``out_data``
   =========  =========  ======================================  ===========================================

The worst path starts at ``u_packetizer3/buffer_read_pending``, which fans out
through seven buffers to the 128-bit fill-data select, and ends at
``u_packetizer3/fill_data[23]``. Its wires cross from the stream buffers at
the north end of the centre column to the output stage at the pins. In the
earlier runs of the day, with older RTL, the core reset left one flop and
reached about 8,000 registers (-268 ps) and ``out_ready`` steered a whole
output register (-349 ps). The RTL has since given each unit its own reset
copy and taken ``out_ready`` off the skid select, which the run above shows.

4 Failed runs and their fixes
=============================

The first placements of the top failed in the ways below, each fixed in the
flow before the run of section 2.

.. list-table:: Failed runs
   :header-rows: 1
   :widths: 55 45

   * - What the tool said
     - Fix
   * - ``repair_timing`` before the tree: ``Repairing 10539 out of 10539
       violating endpoints`` and no pass ended in 15 minutes
     - setup repair before the tree left to the partition, the top is
       repaired after its tree
   * - ``[WARNING DPL-0004] Placed in rows check failed (2120)``, end
       caps in the rows of the plain channels
     - the rows in the plain channels are cut, beside the placement
       blockage there
   * - ``86 supply pins unconnected, first wire22342/VDD``, buffers of
       the repair after stitching
     - ``global_connect`` after that repair
   * - ``scan_out[7] -1119.78 (VIOLATED)``, scan nets from the stitch
       left unbuffered across the die
     - the scan nets are repaired after stitching, and the top's chains
       run along the band, so no hop crosses the die
   * - ``[ERROR DPL-0036]``, ``wire20095``: a repair buffer on a net over
       a partition, far from any row
     - detailed placement may move a cell 200 um
   * - ``6 of 21 exceptions match no path``: multicycle paths for the
       scan hops, on the unstitched netlist
     - removed with the row-shaped chains, which need no exception

The check of untimed ports in the flow was added after OpenSTA's
``check_setup`` was seen to pass an output whose output delay had been
removed. A report of the paths from ``pclk`` to ``clk`` on the placed top
showed 1,600 paths from staged-table registers that synthesis had named after
the ``stage_table`` port, outside the crossing's bound. The constraint and
the crossing entry now name both forms, and the early run above was repeated
with them (3,440 excepted endpoints, against 240 before).

In the functional mode the scan hops through the lockup latches between
``pclk`` and ``clk`` registers (about 800 paths) are still timed as
synchronous paths of one ``clk`` period. They carry no functional data, and
the shift mode times them at 10 ns.

5 Not run
=========

No clock tree, routing, extraction or hold repair has been run, so the port
budgets and clock budgets are not yet checked. Neither level has a GDS, so
the top's sign-off configuration points at a partition GDS that does not
exist yet.

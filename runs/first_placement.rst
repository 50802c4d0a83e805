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

   ===============  ========  ========  ============  ========  ============  ===========
   Level            Cells     WNS (ps)  TNS (ps)      Hold (ps) Utilization   Run time
   ===============  ========  ========  ============  ========  ============  ===========
   ``roi_quarter``  12,428    +109.3    0             -14.3     52.0% / 52.2% 4 min
   ``dongola_roi``  TOP_CELLS TOP_WNS   TOP_TNS       TOP_HOLD  TOP_UTIL      29 min
   ===============  ========  ========  ============  ========  ============  ===========

Utilization is at the floorplan, with the scan flops, and after placement.
The partition's scan chains hold 680, 681, 680 and 680 flops, the top's
TOP_CHAINS, the partitions' chains included. Global placement of the
partition ended at an overflow of 0.099, with 2.2% of the routing tiles
estimated over capacity, in the pin channels of the banks.

``signoff run --early`` gave SIGNOFF PARTIAL on both levels, with lock, taps,
sdc, constrained and exceptions passing:

.. code-block:: text

    PASS  placement    2 of 2 items passed, 3 s
    PASS  exceptions   3 of 3 items passed, 52 s
    PASS  constrained  19 of 19 items passed, 52 s
    PASS  sdc          20 of 20 items passed, 52 s
    SIGNOFF PARTIAL roi_quarter (not signed off): 5 passed

3 Top-level paths that miss the target
======================================

The partition meets the target of -50 ps with 159 ps to spare. The top does
not. Its failing endpoints fall into the groups below, each with its worst
slack and the number of endpoints.

.. table:: Failing groups of the top

   =========  =========  ======================================  ===========================================
   Slack      Endpoints  From                                    To
   =========  =========  ======================================  ===========================================
   TOP_GROUPS
   =========  =========  ======================================  ===========================================

The core reset leaves one flop of ``u_core_reset`` and reaches about 8,000
registers over the whole die in one cycle, so it needs registered copies on
its way to the units. ``out_ready`` arrives 500 ps into the cycle and steers
all 128 bits of a packetizer's output register. These are matters for the RTL.

4 Failed runs and their fixes
=============================

The first placements of the top failed in the ways below, each fixed in the
flow before the run of section 2.

.. table:: Failed runs

   ========================================================  ==================================================
   What the tool said                                        Fix
   ========================================================  ==================================================
   ``repair_timing`` before the tree: ``Repairing 10539 out  setup repair before the tree left to the
   of 10539 violating endpoints`` and no pass ended in 15    partition, the top is repaired after its tree
   minutes
   ``[WARNING DPL-0004] Placed in rows check failed          the rows in the plain channels are cut, beside
   (2120)``, end caps in the rows of the plain channels      the placement blockage there
   ``86 supply pins unconnected, first wire22342/VDD``,      ``global_connect`` after that repair
   buffers of the repair after stitching
   ``scan_out[7] -1119.78 (VIOLATED)``, scan nets from the   the scan nets are repaired after stitching, and
   stitch left unbuffered across the die                     the top's chains run along the band, so no hop
                                                             crosses the die
   ``6 of 21 exceptions match no path``: multicycle paths    removed with the row-shaped chains, which need
   for the scan hops, on the unstitched netlist              no exception
   ========================================================  ==================================================

The check of untimed ports in the flow was added after OpenSTA's
``check_setup`` was seen to pass an output whose output delay had been
removed.

5 Not run
=========

No clock tree, routing, extraction or hold repair has been run, so the port
budgets and clock budgets are not yet checked. Neither level has a GDS, so
the top's sign-off configuration points at a partition GDS that does not
exist yet.

.. ==========================================================================
.. first_synthesis.rst : cell counts of the first synthesis of both levels
.. ==========================================================================

==========================================
Run record: first synthesis of both levels
==========================================

1 Run
=====

Both levels were synthesized with the project's own script, ``flow/synth.tcl``
(Yosys 0.69 with ``read_slang``, LVT flops, LVT and RVT logic, ``DFFHQx4``
kept out), by these commands::

    make build/roi_quarter/synth.v
    make build/dongola_roi/synth.v

The counts are Yosys's ``stat -liberty`` report, which the script writes to
``build/LEVEL/synth.stat``. The top counts each partition as one cell, since
the partition is a hardened block there.

2 Cell counts
=============

The table gives the counts of the first synthesis of each level, and of the
top's RTL as it stood when the top was placed (the partition's RTL did not
change in between).

.. table:: First synthesis

   ====================  ========  ======  =======  ==========  ===========  ==========
   Level                 Cells     Flops   Buffers  Inverters   Clock gates  Area (um2)
   ====================  ========  ======  =======  ==========  ===========  ==========
   ``roi_quarter``       12,287    2,721   1,175    1,487       11           1,686.8
   ``dongola_roi``       89,655    27,384  7,075    12,005      162          13,510.0
   ``dongola_roi``,      73,724    26,024  4,730    12,530      146          11,800.3
   as placed
   ====================  ========  ======  =======  ==========  ===========  ==========

The flops include the four reset-synchroniser flops (``DFFASRHQNx1``) of the
top. Areas leave out the clock gates, whose Liberty the report did not read,
and the macros.

3 Diagnosis
===========

The partition is half the planned 24,000 cells, so its outline was derived
again (Dongola-ROI floorplan, section 2) at 182.3 x 143.1 um in place of
185 x 155 um.

The top was 6.4 times the planned 14,000 cells at its first synthesis and
5.3 times as placed, 2.6 times the locked limit of 28,000. Sign-off's size
check allows 1.5 times the limit, buffers and ties aside, which is 42,000
cells, so it will fail on this RTL. The flops are the cause. At the first
synthesis the four packetizers held 2,877 flops each (the 16-beat skid of
128-bit beats and the output stage), the two table copies 3,313, the
crossbar's hauls 2,736, the staging table 1,633 and the four stations 867
each. Each plain flop
also costs an inverter, because ``DFFHQNx1``, the kit's plain flop below
``x4``, has only an inverted output.

4 Open
======

The size of the top is for the RTL and the plan to settle, either by fewer
flops or by a changed limit. No fix was made in the flow.

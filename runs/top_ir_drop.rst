.. ==========================================================================
.. top_ir_drop.rst : the top's IR drop over the partitions
.. ==========================================================================

=================================================
Run record: the top's IR drop over the partitions
=================================================

1 Purpose
=========

Sign-off of the fifth pass (runs/top_fifth_pass.rst, section 6) gave a VSS
drop of 2.520% against the top's share of 2.5% (17.6 mV inside partition 2
at (560.1, 134.2) um), and a VDD drop of 2.324%. This record finds the cause
on the drop map, changes the top's grid over the partitions, and measures
the change with sign-off's ``ir`` check on a copy of the fifth pass's routed
database with the new grid. The share between the levels (0.5% inside each
partition, 2.5% in the top) is unchanged, and nothing was made smaller.

2 Cause
=======

The worst node of each rail is a partition's supply terminal. Sign-off
draws a hardened block's current (51.24 mW for each partition, from the
partition's own run) into each of its 26 M6 pins of a rail at the centre of
the pins' span, x = 91.152 um from the partition's edge, and the pin carries
it to the nearest M7 straps. An M6 pin is 0.288 um wide, 1.3 ohm per um at
the 0.38 ohm a square that sign-off takes for M6. In partition 2, the M6
segments beside that centre carry up to 2.0 mA each in the solver's current
file.

The M7 straps stood on one pitch of 10.8 um from the core's edge, so each
partition met them at another phase. Partition 2 had 16 straps of each rail
over its pins and the others 17, and its centre lay between two straps of
each rail, 4.8 and 6.0 um from the nearest VSS straps and 4.9 and 5.9 um
from the nearest VDD straps. The other three had a strap of each rail within
0.8 to 2.8 um of their centre. The mirroring of partitions 2 and 3 (MY) is
not the cause: the pins span 1.296 to 181.008 um of the 182.304 um outline,
symmetric about the centre, so a mirrored partition has its pins where an
unmirrored one has them, and partition 3, also mirrored, had the least drop.

The table below is read from the fifth pass's database and from the drop map
of its ``ir`` check, run again for this record (``build/signoff/ir_base3``,
section 4), which gave the figures of the fifth pass's sign-off. Via counts
are M6 to M7 via arrays over each partition, each of 3 x 7 cuts.

.. table:: Partitions' supply terminals in the fifth pass

   =========  ======  =========  ===========  ============  ============  ========  ========
   Partition  Orient  M7 straps  M6 to M7     Nearest VSS   Nearest VDD   VSS drop  VDD drop
                      a rail     vias a rail  straps (um)   straps (um)   (mV)      (mV)
   =========  ======  =========  ===========  ============  ============  ========  ========
   0          R0      17         442          2.75, 8.05    1.66, 9.14    15.05     15.69
   1          R0      17         442          1.33, 9.47    2.42, 8.38    15.27     14.61
   2          MY      16         416          4.81, 5.99    4.90, 5.90    17.64     16.27
   3          MY      17         442          1.91, 8.89    0.82, 9.98    13.48     14.09
   =========  ======  =========  ===========  ============  ============  ========  ========

The drop of the top's own cells is far smaller: the worst standard cell on
VSS reads 5.0 mV (``clkbuf_leaf_152_clk_regs`` at (441.6, 144.5) um), and
the worst stream buffer 5.1 mV.

3 Fix
=====

The partitions' macro grid in ``flow/dongola_roi/pdn.tcl`` now has M7 straps
of its own, with the core's width (0.544 um), spacing (0.544 um) and pitch
(10.8 um), laid from each partition's edge. Their offset is computed from
the partition's VSS pin span by query: a VSS strap 0.544 um west of the
centre and a VDD strap 0.544 um east of it, the same in all four partitions.
pdngen leaves the core grid's M7 out of an instance grid that has M7
straps of its own, so the core's M7 straps now stop at the partitions'
halos, and the partitions' straps join the core's M8 straps through
``add_pdn_connect -layers {M6 M7}`` and ``{M7 M8}`` in the macro grid, at
the core's cut pitch of 0.08 um.

Every partition now has 17 straps of each rail and 442 M6 to M7 via arrays
of each rail. Over partitions 0, 1 and 3 the straps only move (by 1.4 to
2.2 um), and partition 2 gains one strap of each rail, so M7 signal tracks
over the partitions shrink by two straps of 0.544 um over 143 um of
partition 2, and the band and centre column keep their straps as before.
M8, M9 and the bump array are unchanged, so the bump sources are the same.

The new vias are the grid's existing via definitions (V6 arrays of 3 x 7
and V7 arrays of 20 x 7 cuts of 0.032 um at a pitch of 0.08 um, 0.048 um
apart), and one more, a V7 array of 2 x 7 cuts where a band strap now ends
on an M8 strap. The kit's V6 spacing is 0.034 um and the deck's 0.045 um,
the V7 spacing 0.046 um. A scan of every V6 and V7 cut in the trial's DEF
found no two cuts of one array closer than 0.048 um, and no two cuts of
different arrays closer than 0.607 um.

4 Trial on the fifth pass
=========================

The trial database was made from ``build/pass5/dongola_roi/final.odb`` in
one OpenROAD session (2 threads, 7 minutes): both supply nets' special
wires removed, ``set_voltage_domain`` and the new ``flow/dongola_roi/pdn.tcl``
sourced, ``pdngen``, ``check_power_grid`` on both nets (all shapes
connected), then ``write_db`` and ``write_def`` into
``build/irtrial/dongola_roi``, with ``synth.v``, ``final.v``, ``final.spef``
and ``final.gds`` copied from the fifth pass. That session used a draft of
the script that gave the partitions' offset as a number (4.208 um). Its
supply shapes equal, shape for shape (187,828), those of the flow's ``pdn``
stage run with the committed script on the fifth pass's ``tapcell.odb``
(``build/pdntry2``), so neither the draft nor the routed wires changed what
pdngen built. The signal wires are the
fifth pass's, routed around the old straps, so the trial is a database for
the ``ir`` check only, and its GDS is the old one. The top uses little M7 for
signals: of the fifth pass's 788 M7 signal segments and 1,578 M6 to M7
signal vias, 3 segments and 2 vias, of at most four nets, lie within 0.1 um
of a new strap, and the next pass routes them around it.

``make BUILD_ROOT=build/pdntry2 -o build/pdntry2/dongola_roi/pdn.odb
check-bumps check-bumps-fails`` and the same on the trial passed (1,584
points, the shifted point found), and ``flow/bumps.tcl`` with
``ACTION=write`` on the new grid wrote the same points as the committed
``signoff/dongola_roi.bumps.toml``.

Both databases were then signed off for ``ir`` alone, side by side, one
job each (``-j 1``, 27 minutes each, 2 threads in all):

.. code-block:: text

   signoff run signoff/dongola_roi.toml -D top=build/pass5/dongola_roi \
       --only ir --out build/signoff/ir_base3 -j 1
   signoff run signoff/dongola_roi.toml -D top=build/irtrial/dongola_roi \
       --only ir --out build/signoff/ir_trial2 -j 1

The fifth pass reproduced its figures (``fail drop/VSS: 2.5197 % (at most
2.5), 17.6 mV at u_quarter2 (560.088, 134.163)``). The trial passed both
rails, and sign-off asked for the pending row to go (``fail pending/drop/VSS:
nothing fails under the pending row dongola_roi:ir:drop/VSS: remove the
row``). The worst node is still a partition's terminal on both rails, now
partition 1 on VSS and partition 3 on VDD, whose centres lie 14.6 um and
22.0 um from the nearest bump column of that rail.

.. table:: Drop at the partitions' terminals, fifth pass against the trial

   ===========  ==================  ==================
   Node         Fifth pass (mV)     Trial (mV)
   ===========  ==================  ==================
   VSS, 0       15.05               9.27
   VSS, 1       15.27               13.60
   VSS, 2       17.64               12.98
   VSS, 3       13.48               10.42
   VDD, 0       15.69               13.49
   VDD, 1       14.61               11.07
   VDD, 2       16.27               11.22
   VDD, 3       14.09               13.66
   VSS, worst   17.64, 2.520%       13.60, 1.943%
   VDD, worst   16.27, 2.324%       13.66, 1.952%
   ===========  ==================  ==================

The top's own cells and stream buffers kept their drop (about 5.1 mV on VSS
at worst in both). Both runs took each partition at 51.24 mW, from a run of the
partition's own configuration in the same build (``signoff run
signoff/roi_quarter.toml --only power,drc,lvs --out build/signoff/roi_quarter
-j 2``, power, LVS and DRC passed), the figure of its sign-off of record.
A first run on the fifth pass (``build/signoff/ir_base``, ``-j 2``), made
before any partition run existed in this build, read 0.722% on both rails,
and two more, made after a partition run of ``--only power`` whose report
names no GDS, took the partitions at 0 W as well and were stopped. No note
said so. A top's ``ir`` figure is therefore only valid next to a partition
run that names the same GDS.

5 Not done
==========

- DRC of the new grid was not run. The deck's check of the top takes over
  an hour on 357 of 1,785 windows, and a few of the trial's signal wires
  touch the new straps; the next full pass routes around them and its
  sign-off runs DRC.
- The figures rest on sign-off's model of a hardened block, which draws the
  partition's current at one point of each pin. The partition draws it
  along the whole length of its pins, so a real pin drops less than this
  model shows. The grid is judged by sign-off's figure.

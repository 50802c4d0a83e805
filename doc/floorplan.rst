.. ==========================================================================
.. floorplan.rst : Dongola-ROI floorplan, sizes and port budgets
.. ==========================================================================

=============================
Dongola-ROI floorplan
=============================

1 Design
========

Dongola-ROI is laid out as a rectangle of about 4.6:1. The four
``roi_quarter`` partitions are hardened blocks along the north edge, west to
east in slice order. The top level owns a band along the south edge, with the
four stations under their partitions, and a centre column between partitions
1 and 2, with the four stream buffers at its north end. Every pin of a
partition is on its south edge, facing its station; the two east partitions
are mirrored so that all read ports face the centre column. The pixel buses and the
output streams leave the top on its south edge, the APB, reset, row hold and
test pins on its west edge.

The sizes below were derived from the first synthesis of each level
(``make build/roi_quarter/synth.v`` and ``make build/dongola_roi/synth.v``,
Yosys 0.69 with ``read_slang``, cell areas from the slow LVT and RVT Liberty
files). The memory figures rest on the kit's abstract of ``fakeram_256x128``,
whose timing is a typical view only, so figures that depend on them are
estimates.

2 Partition outline
===================

2.1 Bank row
------------

The eight banks of a partition stand upright in one row along the north edge
of the core, in four pairs. The two banks of a pair face a pin channel, and
the backs of neighbouring pairs face each other across a gap that only their
halos fill. The row sets the width of the core, as the table shows.

.. table:: Width of the bank row

   ==================================  ==========  ===============================================
   Item                                Width (um)  Derivation
   ==================================  ==========  ===============================================
   Bank                                16.720      kit abstract, 16.72 x 84.0 um
   Pin channel                         10.016      10 um, rounded so that both banks stay on the M5 track pitch of 0.048 um
   Pair                                43.456      two banks and their channel
   Gap between pairs                   1.952       two halos of 1.0 um, less the track rounding
   Bank row                            179.680     4 x 43.456 + 3 x 1.952
   Core width                          179.712     the row rounded up to 3,328 sites of 0.054 um
   ==================================  ==========  ===============================================

2.2 Height at 52% utilization
-----------------------------

The starting utilization is the area of the standard cells and the banks over
the core, at the floorplan, with the scan flops already swapped in, because
the swap is made on the floorplan's database. The core height follows from
the fixed width, as the table shows.

.. table:: Height of the partition core

   ==================================  ==============  ===============================================
   Item                                Value           Derivation
   ==================================  ==============  ===============================================
   Cells, first synthesis              12,287          of which 2,721 flops, 11 clock gates, 1,175 buffers
   Cell area, first synthesis          1,689.7 um2     12,925.5 um2 of instances at the floorplan, less the banks
   Banks                               11,235.8 um2    8 x 16.72 x 84.0
   Scan swap                           +198.4 um2      2,721 flops from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2)
   Cells and banks at the floorplan    13,123.9 um2    
   Core area at 52%                    25,238 um2      13,123.9 / 0.52
   Core height                         140.400 um      25,238 / 179.712, rounded to 520 rows of 0.27 um
   Starting utilization                52.0%           13,123.9 / (179.712 x 140.400)
   ==================================  ==============  ===============================================

The die adds a margin of 1.296 um (24 sites) on the west and east and
1.350 um (5 rows) on the south and north, so the partition is 182.304 x
143.100 um. The plan's estimate of 185 x 155 um assumed 24,000 cells, and the
first synthesis gave half that.

2.3 Banks, halos and pins
-------------------------

Each bank is flipped in y, so that its clock pin, at the north end of the
unflipped abstract, lies at its south end next to the logic. The west bank of
each pair is flipped in x as well (R180), so that its pins face east into the
channel, and the east bank is flipped in y alone (MX). The M4 pin centres then sit
on the M4 tracks only when the bank's origin lies 0.024 um off the 0.048 um
pitch, and the script places them so. The banks' tops lie 0.03 um under the
core's edge, and their south edges at 57.720 um, which leaves a strip of
54.4 um of rows between the banks' halos and the pins for the writer and the
extractors.

Every bank has a halo of 1.0 um at its sides and 2.0 um at its ends, in which
no row is kept, so the pin channel holds 8.0 um of rows for the buffers that
the banks' pins will need.

Every pin is on M5 at the south edge, at a pitch of 0.336 um (seven tracks),
each interface in bit order with bit 0 at the west end. The groups follow the
data flow, as the table shows.

.. table:: Partition pin groups, west to east

   ===================================================  ====  =============================
   Group                                                Pins  Faces
   ===================================================  ====  =============================
   ``pix_data``, ``pix_row_start``, ``pix_bank``,       133   the writer
   ``pix_frame_start``
   ``win_op``, ``win_target``, ``win_first``,           19    the writer
   ``win_last``
   ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,  12    the middle of the strip
   ``scan_out``, ``clk``
   ``req_*``                                            52    the extractors
   ``rd_valid``, ``rd_data``, ``rd_mask``, ``rd_tag``   278   the extractors
   ===================================================  ====  =============================

3 Top-level outline
===================

The top's core holds the partitions, the stream buffers and the top's own
cells. Its width is set by the four partitions, two channels and the centre
column, and its height by the partitions and the band, as the table shows.

.. table:: Top-level outline

   ==================================  ==========  ===============================================
   Item                                Size (um)   Derivation
   ==================================  ==========  ===============================================
   Partition                           182.304     section 2
   Plain channel, partitions 0-1, 2-3  8.016       8 um on the M5 track pitch, no cells
   Centre column                       95.040      two facing pairs of stream buffers, 2 x 43.456,
                                                   a 4.064 um gap and 2.016 um to each partition
   Core width                          840.294     4 x 182.304 + 2 x 8.016 + 95.040, rounded to 15,561 sites
   Band                                63.450      core south edge to the partitions, 235 rows
                                                   (section 3.3)
   Core height                         206.550     band and partition, 765 rows
   Die                                 842.886     core and 1.296 um at each side
   Die height                          209.250     core and 1.350 um at each end
   ==================================  ==========  ===============================================

The top's cells at the first synthesis, and the room that the floorplan leaves
for them, are given below.

.. table:: Top-level cell area

   ==================================  ==============  ===============================================
   Item                                Value           Derivation
   ==================================  ==============  ===============================================
   Cells, first synthesis              89,655          of which 27,384 flops and 7,075 buffers
   Cells, synthesis placed             73,724          11,800.3 um2, of which 26,024 flops
   Scan swap                           +1,896.7 um2    26,020 x 0.0729 um2
   Partitions                          104,350.8 um2   4 x 182.304 x 143.100
   Stream buffers                      5,617.9 um2     4 x 16.72 x 84.0
   Plain channels                      2,294.1 um2     2 x 8.016 x 143.100
   Room for cells                      61,299 um2      core less partitions, buffers and channels
   Cell density in that room           22.3%           (11,800.3 + 1,896.7) / 61,299
   ==================================  ==============  ===============================================

The top's synthesis is over five times the planned 14,000 cells and 2.6
times the locked limit of 28,000, so sign-off's size check, which allows 1.5
times the limit, will fail. The flops are the main cause. At the first
synthesis the packetizers' skids and output stages held 2,877 flops each, the
two table copies 3,313, the crossbar 2,736 and the staging table 1,633. Every ``DFFHQNx1`` flop also brings an
inverter, since the kit's only plain flop without the ``x4`` drive has an
inverted output.

3.1 Partitions and stream buffers
---------------------------------

The partitions stand with their tops flush with the core, partitions 0 and 1
in R0 and partitions 2 and 3 mirrored in x (MY), so that the read ports of
every partition, at the east end of its south edge when unmirrored, face the
centre column. In the top's first three passes all four stood in R0, and the
read data of partitions 2 and 3 crossed the whole pin row of partition 2 on
its way west: global routing overflowed in the band there and nowhere under
partition 1 (runs/top_tree_and_route.rst). A partition's pins lie 0.012 um
past the M5 track pitch of 0.048 um from its west edge, and the partition is
a whole number of pitches wide, so an unmirrored origin lies on the pitch and
a mirrored one 0.024 um off it; either way the pins meet the top's tracks.
The mirrored pair therefore stands 0.024 um west of the places in the table
above, which narrows the centre column to 95.016 um. Each has a halo
of 2.0 um, and a hard placement blockage fills each plain channel. The stream
buffers follow the banks' rules: flipped in y, the west one of a pair also in
x, a 10.016 um pin channel, and halos of 1.0 um at the sides and 2.0 um at
the ends.

3.2 Pins
--------

South-edge pins are on M5, west-edge pins on M4, each bus in bit order with
bit 0 at the west end, or at the south end on the west edge, except the
pixel bus, which follows its partitions' pins. The groups are listed below.

.. table:: Top-level pin groups

   ==========================================  =====  ==========================================
   Group                                       Edge   Place
   ==========================================  =====  ==========================================
   ``pix_data`` slice s                        south  under partition s's own pixel pins, pitch
                                                      0.336 um, bit 0 at the west end; the band
                                                      turns the slices of mirrored partitions round
   Streams 0 and 1: ``out_data``, then         south  west of the clock, pitch 0.144 um
   ``out_valid``, ``out_last``, ``out_ready``
   ``pix_frame_start``, ``pix_row_start``,     south  just west of the clock
   ``pix_row_end``
   ``clk``                                     south  the middle of the die
   Streams 2 and 3                             south  east of the clock, pitch 0.144 um
   ``rst_n``, ``row_hold``, ``scan_en``,       west   within the band, south to north,
   ``test_mode``, ``scan_in``, ``scan_out``,          pitch 0.336 um
   APB
   ==========================================  =====  ==========================================

3.3 Band tracks
---------------

East-west wires in the band can use M2, M4 and M6, since the partitions
block M1 to M6 and the top routes no signal above M7. Every net between
the west partitions' side of the band and the centre column therefore
crosses the column's west edge below the partitions, and likewise at its
east edge. Global routing of the fourth pass, with a band of 39.150 um,
counted 1,607 nets across the west edge and 1,614 across the east edge,
twice the first estimate, because the top's units, five times their
planned size, spread along the band from the column. The band left 7,462
overflows there, on M2, M4 and M6 (runs/top_first_route.rst). It is now
63.450 um high, which gives about 1.6 times the tracks and takes the
outline to 4.0 to 1. Global routing of the fifth pass then left no
overflow, and detailed routing ended clean (runs/top_fifth_pass.rst). The band is 64.8 um high from the die's edge to the
partitions, which gives the tracks below.

.. table:: East-west tracks in the band

   =====  ==========  ======  ==================================================
   Layer  Pitch (um)  Tracks  Note
   =====  ==========  ======  ==================================================
   M2     0.036       1,800   seven tracks a row, shared with rails and local wiring
   M4     0.048       1,350
   M6     0.064       1,012   about 120 lost to the supply straps, pitch 5.4 um
   =====  ==========  ======  ==================================================

4 Power grid
============

The partition has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of
0.288 um, both at a pitch of 5.4 um, and its M6 straps are its supply pins.
The banks' M4 supply bars join the M5 straps that cross them.

The top repeats the rails and the M5 and M6 straps in the band and the
centre column, with M7 straps of 0.544 um at a pitch of 10.8 um. Over each
partition the M7 straps have the same width and pitch but are laid from the
partition's own edge, so that all four partitions, mirrored or not, meet the
same 17 straps of each rail. A VSS strap lies 0.544 um west and a VDD strap
0.544 um east of the centre of the partition's M6 pins, because sign-off
draws a partition's current from each pin at that point and an M6 pin has
1.3 ohm per um (runs/top_ir_drop.rst). These straps join the partition's
26 M6 pins of each rail and the M8 straps above. M8 and M9 straps of 1.6 um
at a pitch of 10 um carry power alone, and the bumps feed M9 at a pitch of
50 um for each rail. The vias above M6 are given their cut pitch (0.08 um
from M6 to M8, 0.114 um from M8 to M9), because the kit's default arrays
break the cut spacing of those layers.

5 Port budgets
==============

Every functional port of a partition is registered next to its pin, and every
boundary path runs from a register of one level to a register of the other
within one cycle of 1,000 ps, less 30 ps of setup uncertainty. Each level
keeps the share below, counted from the mean clock arrival at its registers.
The partition's constraints and its sign-off configuration state the
partition's side.

.. table:: Budgets of a boundary path

   ================================  ==========  ==========  ===================================
   Path                              Top (ps)    Partition   Hold
   ================================  ==========  ==========  ===================================
   Station register to ``pix_*``,    500         470         at least 20 ps from the top
   ``win_*``, ``req_*``, ``rst_n``
   ``rd_*`` to capture register      500         470         the top needs nothing after the edge
   ``scan_out`` to the next flop     300         200         the lockup latch changes on the
                                                             falling edge, half a cycle late
   ================================  ==========  ==========  ===================================

In the shift mode both clocks run at 10 ns and every port keeps 4,000 ps
outside each way. The clock budget is 230 ps from the ``clk`` pin to each
partition's clock pin and 280 ps inside, as the block specification gives.

6 Figures and what was run
==========================

The partition was placed by ``make quarter`` and the top by ``make top``, and
the run records give their figures. Nothing beyond detailed placement has been
run: there is no clock tree, routing or extraction yet, so every slack is
taken with ideal clocks and estimated wires, and the budgets of section 5
are not yet checked against a built tree.

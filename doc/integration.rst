.. ==========================================================================
.. integration.rst : Dongola-ROI integration notes for the chip level
.. ==========================================================================

=============================
Dongola-ROI integration notes
=============================

1 Block
=======

Dongola-ROI is the ROI readout back end of the sensor's logic die, one per
die, hardened as one block of 842.886 x 209.250 um in ASAP7. It holds four
``roi_quarter`` partitions and the top level ``dongola_roi``, with 36
``fakeram_256x128`` macros, and runs at 1.0 GHz on ``clk`` and 100 MHz on
``pclk``. Its function, ports and registers are given in the Dongola-ROI
interface specification, and its plan in the Dongola-ROI block
specification. This document gives what is needed to place, clock, power
and test the block.

The design is not signed off. Every figure below comes from the fifth
routed pass of the top with the partition's first pass (section 12), names
its run, and is to be replaced from the final database. Section 11 lists
what is still open.

2 Views
=======

``make handoff`` writes the views below from the routed databases of both
levels into ``build/handoff``, and ``make signoff`` runs it last. Nothing
of it is kept in the repository.

.. table:: Hand-off views

   ================================  ==================================================
   File                              Content
   ================================  ==================================================
   ``dongola_roi.gds``               the block, with the four partitions' layout merged
   ``dongola_roi.lef``               abstract of the block
   ``dongola_roi.v``                 netlist of the top, the partitions as instances
   ``dongola_roi_CORNER.spef``       parasitics of the top for ``slow``, ``typical``, ``fast``
   ``dongola_roi_MODE.sdc``          constraints for ``func`` and ``shift``
   ``roi_quarter.gds``               the partition
   ``roi_quarter.lef``               abstract of the partition
   ``roi_quarter_CORNER.lib``        timing view of the partition, one per corner
   ``roi_quarter.v``                 netlist of the partition
   ``roi_quarter_CORNER.spef``       parasitics of the partition, one file per corner
   ``roi_quarter_MODE.sdc``          constraints of the partition for both modes
   ``reports/``                      budgets, flat timing, clock latency and pins
   ================================  ==================================================

The corners are SS (0.63 V, 100 C), TT and FF of the kit. ASAP7 has one
set of extraction rules, so the three parasitic files of a level are the
same extraction, as sign-off reads them. Each partition timing view is
written in a session that holds its corner alone and from constraints
without the port driving cell, which the timing model would otherwise add
to every arc. Every input of a partition timing view carries a
``max_transition`` of 320 ps, the kit's ``default_max_transition`` at each
corner, since each input drives kit cells inside the partition; the timing
model itself gives the inputs no limit, and a net that the top drives
slowly into a partition shows only in flat timing without it
(``flow/abstract.tcl``).

The hand-off constraints state the phase of each clock at SS in their
header, and are the project's constraints as the timer reads them, with every port delay written against a reference pin, the register
nearest the mean clock arrival at SS (section 4). The top's constraints
are written from the two netlists read together, with the parasitics of
both levels, as the flat reports read them.

3 Placement and pins
====================

3.1 Outline and layers
----------------------

The block is a rectangle of 842.886 x 209.250 um. It routes signals on M1
to M7 and its power grid on M1, M2 and M5 to M9, with straps across the
whole block on M7 to M9, so nothing of the chip may route over it. Its
supply is fed from bumps on M9 (section 6).

3.2 Pin groups
--------------

Every signal pin is a rectangle of 0.024 x 0.192 um at the south or the
west edge. The groups are listed below from the hand-off LEF, with the
centres of bit 0 and of the last bit (``reports/pins.txt``).

.. list-table:: Pins of ``dongola_roi`` (run H5)
   :header-rows: 1
   :widths: 38 8 8 8 38

   * - Pins
     - Edge
     - Layer
     - Pitch (um)
     - Centres, bit 0 first (um)
   * - ``pix_data[127:0]``
     - south
     - M5
     - 0.336
     - x = 5.292 to 47.964, under partition 0
   * - ``pix_data[255:128]``
     - south
     - M5
     - 0.336
     - x = 195.612 to 238.284, under partition 1
   * - ``pix_data[383:256]``
     - south
     - M5
     - 0.336
     - x = 647.244 to 604.572, under partition 2
   * - ``pix_data[511:384]``
     - south
     - M5
     - 0.336
     - x = 837.564 to 794.892, under partition 3
   * - ``out_data[127:0]``, ``out_valid[0]``, ``out_last[0]``, ``out_ready[0]``
     - south
     - M5
     - 0.144
     - x = 380.652 to 398.940, then 399.084, 399.228, 399.372
   * - stream 1, in the same order
     - south
     - M5
     - 0.144
     - x = 399.516 to 418.236
   * - ``pix_frame_start``, ``pix_row_start``, ``pix_row_end``
     - south
     - M5
     - 0.336
     - x = 419.340, 419.676, 420.012
   * - ``clk``
     - south
     - M5
     - \-
     - x = 421.452
   * - stream 2, in the same order
     - south
     - M5
     - 0.144
     - x = 423.420 to 442.140
   * - stream 3, in the same order
     - south
     - M5
     - 0.144
     - x = 442.284 to 461.004
   * - ``rst_n``, ``row_hold``, ``scan_en``, ``test_mode``
     - west
     - M4
     - 0.336
     - y = 2.988, 3.324, 3.660, 3.996
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M4
     - 0.336
     - y = 4.332 to 6.684, 7.020 to 9.372
   * - ``pclk``, ``presetn``
     - west
     - M4
     - 0.336
     - y = 9.708, 10.044
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - west
     - M4
     - 0.336
     - y = 10.380 to 37.260, in this order

Each pixel slice lies under its partition's own pixel pins, and every bus
runs with bit 0 at its west end, slices 0 to 3 west to east. Partitions 2
and 3 are mirrored, so the band turns their slices round. The fifth pass,
whose figures this document still quotes, placed those two slices east to
west; the current floorplan places them in order, from the next pass on.

4 Clocks
========

4.1 Clock ports
---------------

``clk`` enters at the middle of the south edge and ``pclk`` on the west
edge. In the functional mode ``clk`` runs at 1.0 GHz and ``pclk`` at
100 MHz, asynchronous to it. In the shift mode both run at 10 ns from one
source and are timed together. The constraints take a ``BUFx2`` as the
driver of every input, clocks included, and hold every clock pin of the
trees to 70 ps of transition at every corner.

Inside the block, a buffer next to the ``clk`` port drives the root of the
top's tree, which feeds the top's registers, the four stream buffers and
each partition's clock pin. A partition's pin is hung on the tree net that
best brings its registers to the top's own mean arrival, so a partition
adds no phase of its own at the block's ports.

4.2 Clock phase
---------------

Every port delay counts from the mean arrival of its clock at the block's
registers, from the clock port with its driving cell and the 5% derates.
That mean is the phase of the block, and a neighbour whose registers are
clocked at the same phase sees exactly the budgets of section 5. The
phase at each corner is given below (``reports/budgets.txt``, functional
mode). It closes case 2.4 of the Dongola-ROI design review.

.. table:: Clock phase from the clock port, functional mode (run H5, ps)

   ===============  =========  ========  ========  ========
   Level            Clock      SS        TT        FF
   ===============  =========  ========  ========  ========
   ``dongola_roi``  ``clk``    513.3     396.7     330.8
   ``dongola_roi``  ``pclk``   315.6     232.1     185.3
   ``roi_quarter``  ``clk``    240.8     174.1     137.3
   ===============  =========  ========  ========  ========

In the shift mode the constraints find 509.2, 398.0 and 335.1 ps for
``clk`` at the top and 234.0, 172.0 and 137.6 ps in the partition, over
fewer registers (15,336 and 718) that the sign-off tool's procedure counts
as sinks in that mode. The cause of the smaller count was not examined.
The partition's figures are its own, from its clock pin, and are the
phase that its hand-off constraints and timing views count from.

OpenSTA does not know the macros for blocks, so its mean also counts the
36 macro clock pins, which sign-off leaves out. They move the mean by less
than 0.1 ps. Sign-off's own extraction gave a mean of 508.0 ps for ``clk``
at SS on the same layout (the Dongola-ROI run record of the top's fifth
pass).

The hand-off constraints name one register as the reference pin of each
clock, the one nearest the mean at SS. At TT and FF the register nearest
the mean is another one, so a tool that reads the hand-off constraints at
TT or FF counts the ports from that SS register, which lies within 3 ps of
the mean there at both levels (``reports/budgets.txt``).

4.3 Skew at the boundary
------------------------

The budgets count from the block's phase, so a neighbour that clocks its
port registers at that phase uses them exactly. The block's setup
uncertainty of 30 ps and hold uncertainty of 10 ps are its margin for
jitter and for the offset between a neighbour's clock and the phase, so a
neighbour may add up to 10 ps of skew against the phase, early or late, at
every corner, with the budgets unchanged. A larger offset comes out of the
neighbour's own share of the path. A neighbour clocked late must deliver
its inputs to the block earlier by the excess, and one clocked early must
hold them longer and sees that much less hold margin on the block's
outputs.

Inside the block, the registers on port paths are to arrive within 30 ps
of the mean at every corner. On the fifth pass they spread 72.5 ps at SS
(sign-off, 132 of 1,054 port registers), because partition 3's clock pin
arrives 99 ps after its target. The clock latency of each group of sinks
is given below (``reports/clock_tree.txt``, functional mode).

.. list-table:: Clock latency of ``clk`` from the clock port (run H5, ps)
   :header-rows: 1
   :widths: 30 20 12 20 12

   * - Sinks
     - SS, first to last
     - SS skew
     - FF, first to last
     - FF skew
   * - partition 0 registers
     - 560.7 to 618.1
     - 57.5
     - 369.3 to 414.8
     - 45.5
   * - partition 1 registers
     - 513.5 to 570.9
     - 57.5
     - 325.7 to 371.2
     - 45.5
   * - partition 2 registers
     - 517.3 to 574.8
     - 57.5
     - 330.3 to 375.9
     - 45.5
   * - partition 3 registers
     - 587.4 to 644.9
     - 57.5
     - 378.6 to 424.2
     - 45.5
   * - bank pairs, each partition, after its own registers' mean
     - 21.2 to 32.8 later
     - 1.1 in a pair
     - 11.9 to 21.7 later
     - 1.2 in a pair
   * - top registers
     - 479.5 to 644.7
     - 165.2
     - 309.6 to 425.5
     - 115.9
   * - stream buffers 0 to 3, after the top registers' mean
     - 82.5, 83.5, 55.4, 55.4 later
     - \-
     - 62.0, 62.9, 47.7, 47.7 later
     - \-
   * - every sink
     - 479.5 to 644.9
     - 165.4
     - 309.6 to 425.5
     - 115.9
   * - partition clock pins 0 to 3
     - 366.3, 319.2, 323.1, 393.0
     - \-
     - 252.9, 209.4, 214.1, 262.3
     - \-

The specification limits insertion to 600 ps and skew to 100 ps across
the core domain, and the plan gives 230 ps to each partition's clock pin at
SS. Partitions 0 and 3, whose clock pins lie farthest from the root, miss
the insertion limit at SS, and the skew misses at both corners
(section 11).

5 Port budgets
==============

5.1 Functional mode
-------------------

The budgets below are the delays left outside the block, from the phase of
section 4.2, with the worst slack that the block leaves inside at SS and FF
(``reports/budgets.txt``). The minimum delays are those that the block's
hold checks assume. A ``rd_`` or ``pix_`` path between the top and a
partition is inside the block and does not appear here.

.. list-table:: Port budgets, functional mode (run H5, ps)
   :header-rows: 1
   :widths: 34 8 14 11 11 11

   * - Ports
     - Clock
     - Outside, max and min
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - ``pix_data``, ``pix_frame_start``, ``pix_row_start``, ``pix_row_end``
     - ``clk``
     - 400, 0
     - 120.5
     - 48.2
     - -10.4
   * - ``out_ready``
     - ``clk``
     - 500, 0
     - 15.0
     - 4.3
     - -12.1
   * - ``out_data``, ``out_valid``, ``out_last``
     - ``clk``
     - 450, 0
     - 201.7
     - 80.1
     - 26.1
   * - ``row_hold``
     - ``clk``
     - 550, 0
     - 160.6
     - 214.3
     - 117.4
   * - ``scan_in``
     - ``clk``
     - 500, 0
     - 74.1
     - 52.6
     - 26.5
   * - ``scan_out``
     - ``clk``
     - 300, 0
     - 41.6
     - -57.3
     - -64.6
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 4000, 0
     - 420.7
     - 180.8
     - 87.1
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4000, 0
     - 420.7
     - 205.9
     - 108.6

On the fifth pass a ``scan_out`` pin left through a lockup latch that
changed after the falling edge. From the next pass, ``scan_out`` is held
low outside test mode, so this mode has no path to it; chains 0 to 6 keep
500 ps and 300 ps against ``clk`` and chain 7 4,000 ps against ``pclk``
for a capture at speed. In this mode the chains do not shift, and the hold
misses on the pixel and ``out_ready`` inputs at FF are open (section 11).

Both resets are asserted asynchronously and released through a
synchroniser of their own domain (section 8), so ``rst_n`` and ``presetn``
have no clock budget. Their paths are bounded to 1,000 ps from the pin,
without clock latency, and have no hold check.

5.2 Shift mode
--------------

In the shift mode every port keeps 4,000 ps of the 10 ns period outside,
each way, and ``rst_n`` and ``presetn`` are plain inputs, since
``test_mode`` bypasses their synchronisers. The budgets and slacks are
listed below.

.. list-table:: Port budgets, shift mode (run H5, ps)
   :header-rows: 1
   :widths: 34 8 14 11 11 11

   * - Ports
     - Clock
     - Outside, max and min
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 4000, 0
     - 4420.4
     - 50.1
     - 18.6
   * - ``scan_out``
     - ``clk``
     - 4000, 0
     - 835.7
     - 4945.2
     - 4931.9
   * - ``rst_n``
     - ``clk``
     - 4000, 0
     - 5009.1
     - 138.3
     - 47.1
   * - ``pix_*``, ``out_ready``
     - ``clk``
     - 4000, 0
     - 5520.9
     - 1.8
     - -8.6
   * - ``out_data``, ``out_valid``, ``out_last``, ``row_hold``
     - ``clk``
     - 4000, 0
     - 5704.6
     - 145.6
     - 55.6
   * - ``presetn`` and the APB inputs
     - ``pclk``
     - 4000, 0
     - 420.7
     - 109.3
     - 36.0
   * - the APB outputs
     - ``pclk``
     - 4000, 0
     - 420.7
     - 206.7
     - 103.0

6 Power
=======

6.1 Supply and bumps
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, fed from bumps
on M9 at a pitch of 50 um for each rail, the two rails staggered by 25 um.
The bump sites are listed in ``signoff/dongola_roi.bumps.toml``, which
``flow/bumps.tcl`` generates from the M9 straps of the top, with rows from
A in the south and columns from 1 in the west. Each bump is modelled as
source points on its rail's M9 straps under a pad of 16 um. The LEF gives
``VDD`` and ``VSS`` as pins with the whole grid's shapes, but the chip
joins them only through these bumps. The bump rows are listed below.

.. table:: Bump map (``signoff/dongola_roi.bumps.toml``, fifth pass)

   ======  =====  ===================  ====================================  ===================================
   Rail    Bumps  Rows                 Row centres y (um)                    Column centres x (um)
   ======  =====  ===================  ====================================  ===================================
   VDD     68     B, D, F, H           42.125, 92.125, 142.125, 192.125      22.393 to 822.393, every 50
   VSS     64     A, C, E, G           17.125, 67.125, 117.125, 167.125      47.393 to 797.393, every 50
   ======  =====  ===================  ====================================  ===================================

6.2 Power and static drop
-------------------------

The block draws 264.4 mW by sign-off's power check on the fifth pass. The
macros' models carry no power, so each of the 36 macros is taken as 3 mW,
108 mW of that figure, which is therefore an estimate. The static drop
limit of 3% of the supply is shared between the levels, because their
drops add: 0.5% inside each partition and 2.5% in the top, from the bumps
to every cell. The chip's own drop up to the bumps is not part of it. The
worst drop of each level is given below.

.. table:: Static IR drop

   ===============  ======  ======================  ==========================================
   Level            Limit   Worst drop              Run
   ===============  ======  ======================  ==========================================
   ``roi_quarter``  0.5%    0.289% (2.02 mV)        partition sign-off, first pass
   ``dongola_roi``  2.5%    VDD 2.324%,             top sign-off, fifth pass
                            VSS 2.520% (17.6 mV)
   ===============  ======  ======================  ==========================================

The VSS drop misses the top's share by 0.02 points, inside partition 2 at
(560.1, 134.2) um (section 11).

7 Test
======

Scan is full, with ``SDFH`` flops stitched by script, and has eight chains
at the block's pins. No chain changes clock: the top's ``pclk`` flops form
chain 7 alone, and its ``clk`` flops and the partitions' chains, four in
each partition, share chains 0 to 6. Each partition chain joins the top
chain whose flops lie nearest to its pins. The chains are listed below.

.. table:: Scan chains (``scan_chains.txt`` of the scan split run, runs/scan_split.rst)

   ===================  =================================  ================================
   Chain                Flops                              Ports and clock
   ===================  =================================  ================================
   0 to 6               5,199 each, chain 3 5,198          ``scan_in[k]``, ``scan_out[k]``,
                                                           ``clk``
   7                    1,060                              ``scan_in[7]``, ``scan_out[7]``,
                                                           ``pclk``
   partition chains     680, 681, 680 and 680              inside the partitions
   ===================  =================================  ================================

A shift runs with ``test_mode`` and ``scan_en`` high and both clocks at
10 ns (100 MHz) from one source, so a full load takes 5,199 cycles, or
52.0 us. A capture cycle runs with ``scan_en`` low and ``test_mode`` high.
``test_mode`` opens every clock gate and bypasses both reset synchronisers,
so ``rst_n`` and ``presetn`` act directly. ``scan_en`` and ``test_mode``
are plain buffered nets, never on a chain.

Each top chain ends on a flop that its own domain's reset clears, and its
``scan_out`` passes an AND gate with ``test_mode``, so ``scan_out`` is low
outside test mode and changes after the rising edge of the chain's clock
in test mode. The top has no lockup latch; each partition chain leaves its
partition through the partition's own latch. ``SDFHx1`` has only an
inverted output, so a chain inverts its data once per flop. On the fifth
pass's structure, ``make OWN_SCAN_STAGE=final own-scan-top`` shifted every
chain of the final netlists without an error; the split chains have been
shifted only on a tree netlist (runs/scan_split.rst).

8 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-flop synchroniser of their own domain. The clocks must run during a
reset. What each reset clears, and what a reset of one domain alone does,
is given in sections 7.2 and 7.3 of the Dongola-ROI interface
specification. The minimum lengths are listed below.

.. table:: Resets

   ===========  ==================  =================================================
   Reset        Minimum low time    Ports during and after it
   ===========  ==================  =================================================
   ``rst_n``    16 ``clk`` cycles   ``out_valid`` low, ``row_hold`` high, and for up
                                    to 16 cycles after it
   ``presetn``  4 ``pclk`` cycles   ``apb_pready`` low from the first ``pclk`` edge
                                    after the fall to the third after the rise
   ===========  ==================  =================================================

9 Registers
===========

The APB port has no wait states and decodes a 12-bit byte address. The
register map, with the ROI table at 0x100, is given in section 6.2 of the
Dongola-ROI interface specification. ``ID`` at 0x000 reads 0x524F4901 and
``CONFIG`` at 0x004 gives ``ROI_COUNT``, which is 16.

10 Estimates
============

The kit's ``fakeram_256x128`` has one typical timing view, no power and no
layout. The figures below rest on it and are estimates:

- every path into or out of a bank or stream buffer, timed with its
  typical clock-to-output of 218 ps and setup and hold of 50 ps, and a 10%
  derate at every corner,
- the hold repair on the bank inputs, and the flat timing and sign-off
  slack wherever a macro path is the worst,
- the power of the macros (3 mW each) and so the block's power and static
  drop.

The GDS holds an empty ``fakeram_256x128`` cell in each of the 36 places,
which chip assembly must fill with the memory's layout. The partition's
timing views hold no macro path, since every partition port is registered,
but their clock arcs include the banks' clock pin load from the same view.

11 Open items
=============

The design is not signed off. The items below are open on the eighth pass
(the seventh pass's routed database through the ECO stage,
runs/top_eighth_pass.rst), each with its figure and the run that gave it.
Figures elsewhere in these notes that name the fifth pass have not been
measured again on the eighth.

.. list-table:: Open items on the eighth pass
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Figure
     - Run
   * - clock pin slew at TT, top
     - 61.2 ps against 60 ps on 3 of 26,581 register clock pins, all on one leaf of ``u_issue/g_stream[0].u_sequencer``, whose slew its wire makes
     - ``sta`` with the kit's TT views on the eighth pass's final database
   * - clock-path slew against the constraints' 70 ps
     - the trunk's buffer inputs up to 79.1 ps at SS and 75.2 ps at TT, the ECO's split copy of a tap at 88.5 ps at SS, and one partition tree buffer input at 71.0 ps at SS in each copy
     - ``make report-slew``, eighth pass
   * - flat hold at FF
     - -1.7 ps at two partition pixel-input registers (``u_quarter2/pix_bank_q[1]``, ``u_quarter0/pix_data_q[121]``) in both modes; the top's timing through the partition views passes them, and flat timing reads them 6 to 7 ps worse
     - ``make report-flat``, eighth pass
   * - a routed ECO that adds cells
     - the router stops with ``DRT-1231`` on pins of untouched nets when only the touched nets are routed again; the last repairs use flavour swaps alone
     - runs/top_eighth_pass.rst
   * - release
     - ``make signoff`` from a clean checkout has not been run since these changes
     - \-

The rows without a colon in ``signoff/pending`` hold the same items with
their causes.

12 Runs
=======

The figures come from the runs below. Run H5 is the hand-off of the fifth
pass, by the scripts of commit 7a54f0a, on the top's routed database of
the flow of commit 9bc4c27 and the partition's first pass (flow of commit
2d199c6, which the flow of 9bc4c27 rebuilds byte for byte).

.. list-table:: Runs behind the figures
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Command
     - Record
   * - H5
     - ``make handoff BUILD_ROOT=build/pass5 QUARTER=build/roi_quarter THREADS=2``
     - runs/handoff_fifth_pass.rst
   * - top sign-off, fifth pass
     - ``signoff run signoff/dongola_roi.toml -D top=build/pass5/dongola_roi``, in five parts
     - runs/top_fifth_pass.rst, section 6
   * - partition sign-off, first pass
     - ``signoff run signoff/roi_quarter.toml --record``
     - runs/first_full_pass.rst, runs/signoff.csv
   * - scan flush
     - ``make OWN_SCAN_STAGE=final own-scan-top`` on the fifth pass
     - runs/top_fifth_pass.rst, section 5
   * - bump map
     - ``flow/bumps.tcl`` on ``build/pass5/dongola_roi/pdn.odb``
     - signoff/dongola_roi.bumps.toml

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

Release 1.0 is the block as a clean checkout builds it, with the record
of its ``make signoff`` in runs/release_1.0.rst. On that build the
partition passes sign-off with the release bars; the top fails it on two checks, shift-mode hold at FF (-2.95 ps at two
scan-enable pins) and clock pin slew at TT (61.2 ps at one ``pclk``
register). The top's
tenth pass, a database made outside make from earlier passes' databases,
passed a whole recorded sign-off run (SIGNOFF PASS, 29 checks,
runs/top_tenth_pass.rst, section 5), and the figures below come from it,
with the partition's second closure (runs/partition_second_closure.rst) in
all four places, unless they name another run. Both builds have the same
floorplan, pins, grid and constraints. The design is not signed off
(section 11).

The figures that only sign-off gives (the static drop, the power, the skew
at the port registers and sign-off's own mean clock arrival) are quoted
from the ninth pass's sign-off where they name it; the tenth pass's gave
VDD 1.93%, VSS 1.92% and a port skew of 17.1 ps for ``clk`` at SS
(runs/top_tenth_pass.rst, section 5). Section 11 lists what is still
open, and section 12 the runs.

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

.. list-table:: Pins of ``dongola_roi`` (run H10)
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
     - x = 604.572 to 647.244, under partition 2
   * - ``pix_data[511:384]``
     - south
     - M5
     - 0.336
     - x = 794.892 to 837.564, under partition 3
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
and 3 are mirrored, so the band turns their slices round.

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

.. table:: Clock phase from the clock port, functional mode (run H10, ps)

   ===============  =========  ========  ========  ========
   Level            Clock      SS        TT        FF
   ===============  =========  ========  ========  ========
   ``dongola_roi``  ``clk``    470.1     358.0     294.1
   ``dongola_roi``  ``pclk``   314.6     229.8     182.5
   ``roi_quarter``  ``clk``    251.0     185.4     148.6
   ===============  =========  ========  ========  ========

The means are taken over 36,487 ``clk`` and 1,062 ``pclk`` registers at
the top and 2,743 in the partition. On the release build
(runs/release_1.0.rst) the top's phases are 2 to 6 ps earlier: 464.1,
353.0 and 289.7 ps for ``clk`` and 309.1, 226.5 and 180.3 ps for ``pclk``
at SS, TT and FF, with the partition's unchanged. The report holds the enable pin
``SE`` of every clock gate at 0 in both modes, so that the gates pass the
clock in the shift mode as well, and the shift mode then gives the same
phase over the same registers. The partition's figures are its own, from
its clock pin, and are the phase that its hand-off constraints and timing
views count from.

OpenSTA does not know the macros for blocks, so its mean also counts the
36 macro clock pins, which sign-off leaves out. They move the mean by less
than 0.1 ps. On the ninth pass, sign-off's own extraction gave a mean
of 458.4 ps for ``clk`` at SS, where the ninth pass's hand-off gave
469.3 ps on the same layout (runs/top_ninth_pass.rst, sections 7 and 8).

The hand-off constraints name one register as the reference pin of each
clock, the one nearest the mean at SS. At TT and FF the register nearest
the mean is another one, so a tool that reads the hand-off constraints at
TT or FF counts the ports from that SS register. For ``clk`` of the top it
lies 4.3 ps before the mean at TT and 6.3 ps before it at FF, and every
reference pin of both levels and both modes lies within 8 ps of the mean
(``reports/budgets.txt``, run H10). The offset matters for hold at the
inputs. On the ninth pass, the flow's own session and sign-off each chose
their reference register for ``rst_n`` in the shift mode, 7.9 ps apart at
FF, and sign-off found the removal miss of section 11 where the flow read
+7.6 ps. The tenth pass's ECO repairs hold in the shift mode with 20 ps
of hold uncertainty at the clock pins of the 1,511 registers that the
inputs reach through logic, 10 ps more than the constraints' and more
than that offset (runs/top_ninth_pass.rst, section 10, and
runs/top_tenth_pass.rst, section 2).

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
of the mean at every corner. On the ninth pass, sign-off found the
1,053 ``clk`` port registers within 17.5 ps of the mean at SS, 16.7 ps at
TT and 22.2 ps at FF (runs/top_ninth_pass.rst, section 8). The clock latency of each group
of sinks is given below (``reports/clock_tree.txt``, functional mode).

.. list-table:: Clock latency of ``clk`` from the clock port (run H10, ps)
   :header-rows: 1
   :widths: 30 20 12 20 12

   * - Sinks
     - SS, first to last
     - SS skew
     - FF, first to last
     - FF skew
   * - partition 0 registers
     - 518.2 to 550.6
     - 32.4
     - 329.3 to 358.2
     - 29.0
   * - partition 1 registers
     - 523.8 to 556.2
     - 32.4
     - 334.2 to 363.1
     - 29.0
   * - partition 2 registers
     - 521.4 to 553.8
     - 32.4
     - 333.5 to 362.5
     - 29.0
   * - partition 3 registers
     - 511.7 to 544.1
     - 32.4
     - 324.8 to 353.8
     - 29.0
   * - bank pairs, each partition, before its own registers' mean
     - 25.5 to 43.0 earlier
     - 0.5 to 27.4 in a pair
     - 10.9 to 19.5 earlier
     - 0.9 to 16.9 in a pair
   * - top registers
     - 458.6 to 523.5
     - 64.8
     - 279.5 to 328.2
     - 48.7
   * - stream buffers 0 to 3, before the top registers' mean
     - 20.2, 31.6, 33.4, 11.1 earlier
     - \-
     - 23.9, 28.5, 31.2, 19.0 earlier
     - \-
   * - every sink
     - 458.6 to 556.2
     - 97.6
     - 272.5 to 363.1
     - 90.7
   * - partition clock pins 0 to 3
     - 274.4, 279.8, 277.4, 268.0
     - \-
     - 188.4, 193.2, 192.5, 184.0
     - \-

The specification limits insertion to 600 ps and skew to 100 ps across
the core domain, and both limits are met at SS and FF. The plan gives
230 ps to each partition's clock pin at SS, and the pins arrive 38.0 to
49.8 ps later than that. The banks of each partition lead its registers
by the same amounts in all four copies, since the partition is one
layout.

5 Port budgets
==============

5.1 Functional mode
-------------------

The budgets below are the delays left outside the block, from the phase of
section 4.2, with the worst slack that the block leaves inside at SS and FF
(``reports/budgets.txt``). The minimum delays are those that the block's
hold checks assume. A ``rd_`` or ``pix_`` path between the top and a
partition is inside the block and does not appear here.

.. list-table:: Port budgets, functional mode (run H10, ps)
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
     - 125.5
     - 67.0
     - 13.0
   * - ``out_ready``
     - ``clk``
     - 500, 0
     - 17.3
     - 61.4
     - 25.5
   * - ``out_data``, ``out_valid``, ``out_last``
     - ``clk``
     - 450, 0
     - 246.2
     - 71.4
     - 20.0
   * - ``row_hold``
     - ``clk``
     - 550, 0
     - 175.7
     - 205.8
     - 115.2
   * - ``scan_in[6:0]``
     - ``clk``
     - 500, 0
     - 58.8
     - 42.9
     - 26.4
   * - ``scan_out[6:0]``
     - ``clk``
     - 300, 0
     - constant
     - constant
     - constant
   * - ``scan_in[7]``
     - ``pclk``
     - 4000, 0
     - 5710.1
     - 100.3
     - 76.6
   * - ``scan_out[7]``
     - ``pclk``
     - 4000, 0
     - constant
     - constant
     - constant
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 4000, 0
     - 350.4
     - 183.3
     - 87.8
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4000, 0
     - 350.4
     - 220.8
     - 119.7

The ``scan_out`` pins are held low outside test mode, so this mode has no
path to them and the report reads them as constant. The constraints still
give chains 0 to 6 500 ps in and 300 ps out against ``clk``, and chain 7
4,000 ps each way against ``pclk``, for a capture at speed. Every group
also passes at TT.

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

.. list-table:: Port budgets, shift mode (run H10, ps)
   :header-rows: 1
   :widths: 34 8 14 11 11 11

   * - Ports
     - Clock
     - Outside, max and min
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - ``scan_en``, ``scan_in[6:0]``
     - ``clk``
     - 4000, 0
     - 4245.4
     - 44.4
     - 22.9
   * - ``scan_out[6:0]``
     - ``clk``
     - 4000, 0
     - 5372.8
     - 150.9
     - 83.5
   * - ``rst_n``
     - ``clk``
     - 4000, 0
     - 4943.9
     - 159.2
     - 49.9
   * - ``pix_*``, ``out_ready``
     - ``clk``
     - 4000, 0
     - 5521.2
     - 62.9
     - 13.5
   * - ``out_data``, ``out_valid``, ``out_last``, ``row_hold``
     - ``clk``
     - 4000, 0
     - 5692.3
     - 69.9
     - 19.5
   * - ``presetn`` and the APB inputs
     - ``pclk``
     - 4000, 0
     - 350.4
     - 117.7
     - 36.7
   * - the APB outputs
     - ``pclk``
     - 4000, 0
     - 350.4
     - 221.8
     - 116.2
   * - ``scan_in[7]``
     - ``pclk``
     - 4000, 0
     - 5711.4
     - 99.3
     - 80.0
   * - ``scan_out[7]``
     - ``pclk``
     - 4000, 0
     - 5713.3
     - 208.7
     - 113.2

Every group also passes at TT. On the ninth pass, sign-off's removal
check of ``rst_n`` at the core reset synchroniser missed by 0.24 ps in
this mode at FF, though run H9 gave the ``rst_n`` group +13.1 ps of hold.
The tenth pass's ECO repairs hold in this mode on its own constraints,
and run H10 gives the group +49.9 ps at FF. Sign-off has not been read on
the tenth pass (section 11).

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

The block draws 282.7 mW by sign-off's power check on the release build
(runs/release_1.0.rst), where each partition copy counts at its own
bench's activity, 55.7 mW. At the top-level workload's activity the
partitions read 50.7 mW, and the tenth pass 262.8 mW. The macros' models
carry no power, so each of the 36 macros is taken as 3 mW, 108 mW of that
figure, which is therefore an estimate. The static drop
limit of 3% of the supply is shared between the levels, because their
drops add: 0.5% inside each partition and 2.5% in the top, from the bumps
to every cell. The chip's own drop up to the bumps is not part of it. The
worst drop of each level is given below.

.. table:: Static IR drop

   ===============  ======  ======================  ==========================================
   Level            Limit   Worst drop              Run
   ===============  ======  ======================  ==========================================
   ``roi_quarter``  0.5%    VSS 0.160%              partition sign-off, second closure
   ``dongola_roi``  2.5%    VDD 1.93% (13.5 mV),    top sign-off, ninth pass
                            VSS 1.92% (13.4 mV)
   ===============  ======  ======================  ==========================================

Both rails of the top are within its share on the ninth pass, with the
worst drop of ``VDD`` inside partition 3 and that of ``VSS`` inside
partition 1.

7 Test
======

Scan is full, with ``SDFH`` flops stitched by script, and has eight chains
at the block's pins. No chain changes clock: the top's ``pclk`` flops form
chain 7 alone, and its ``clk`` flops and the partitions' chains, four in
each partition, share chains 0 to 6. Each partition chain joins the top
chain whose flops lie nearest to its pins. The chains are listed below.

.. table:: Scan chains (chain trace of the scan flush, tenth pass)

   ===================  =================================  ================================
   Chain                Flops                              Ports and clock
   ===================  =================================  ================================
   0 to 6               5,205 each, chains 1 and 5 5,204   ``scan_in[k]``, ``scan_out[k]``,
                                                           ``clk``
   7                    1,060                              ``scan_in[7]``, ``scan_out[7]``,
                                                           ``pclk``
   partition chains     683, 683, 682 and 683              inside the partitions
   ===================  =================================  ================================

A shift runs with ``test_mode`` and ``scan_en`` high and both clocks at
10 ns (100 MHz) from one source, so a full load takes 5,205 cycles, or
52.05 us. A capture cycle runs with ``scan_en`` low and ``test_mode`` high.
``test_mode`` opens every clock gate and bypasses both reset synchronisers,
so ``rst_n`` and ``presetn`` act directly. ``scan_en`` and ``test_mode``
are plain buffered nets, never on a chain.

Each top chain ends on a flop that its own domain's reset clears, and its
``scan_out`` passes an AND gate with ``test_mode``, so ``scan_out`` is low
outside test mode and changes after the rising edge of the chain's clock
in test mode. The top has no lockup latch; each partition chain leaves its
partition through the partition's own latch. ``SDFHx1`` has only an
inverted output, so a chain inverts its data once per flop. On the ninth
pass, ``make OWN_SCAN_STAGE=final own-scan-top`` shifted every chain of
the final netlists without an error (runs/top_ninth_pass.rst, section 6).
The same flush on the tenth pass's final netlists traced the chains of
the table above, and its result is not taken into these notes.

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
   ``rst_n``    16 ``clk`` cycles   ``out_valid`` low and ``row_hold`` high from the
                                    second ``clk`` edge after the fall, or the third
                                    if the fall comes too late for the first, and
                                    ``row_hold`` for up to 16 cycles after the
                                    reset. A packet that the reset cuts ends
                                    without ``out_last``. The framing pins are
                                    taken from the third ``clk`` cycle after the
                                    first edge that sees the rise.
   ``presetn``  4 ``pclk`` cycles   ``apb_pready`` low from the first ``pclk`` edge
                                    after the fall to the third after the rise
   ===========  ==================  =================================================

A four-state simulation of the tenth pass's final netlists (``make
OWN_XCHECK_STAGE=final own-xcheck-netlist``) leaves no control output
unknown after reset. It ran 2,024 ``clk`` and 200 ``pclk`` cycles
and checked 12 reads without an unknown value or an error.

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

Sign-off passes at both levels on the sixteenth pass, which lays out the
current RTL; the seventeenth pass, the latest build, repeats its layout
at fixed thread counts (last two rows below). The other items below are open on the tenth pass,
each with its figure and the run that gave it. Figures elsewhere in these
notes that name an older pass have not been taken again from the tenth
pass's runs.

.. list-table:: Open items on the tenth pass
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Figure
     - Run
   * - removal at FF, shift mode
     - -0.24 ps from ``rst_n`` to the ``RESETN`` pins of ``u_core_reset.stage1`` and ``stage2``, 2 of 4 endpoints, in the slack check of the ninth pass, whose ECO repaired hold in the functional mode only, where ``rst_n`` has no minimum input delay; the tenth pass's ECO repairs the shift mode in a session of its own, which took this removal check from -2.4 to +36.6 ps with its margin before routing; sign-off has not been read on the tenth pass
     - top sign-off, ninth pass; ECO, tenth pass
   * - clock-path slew against the constraints' 70 ps
     - the trunk's buffer input ``clk_trunk_east_9/A`` at 80.4 ps at SS, 77.2 ps at TT and 77.0 ps at FF, and the partition tree buffer input ``clkbuf_4_10_0_u_extractor0/coarse_clock/A`` at 71.0 ps at SS in each copy; the trunk's input read 79.1, 75.5 and 80.4 ps at SS in ``make report-slew`` on the eighth, ninth and tenth passes, whose routings of the centre net differ (runs/top_tenth_pass.rst, section 3); the tenth pass keeps the eighth pass's trunk, without the centre taps' feed buffers of runs/top_ninth_pass.rst, section 3.2, and the partition keeps its tree, since a sizing of its clock drivers that took it to 60.5 ps missed setup (section 3.3 of that record)
     - ``make report-slew``, tenth pass
   * - a routed ECO that adds cells
     - the router stops with ``DRT-1231`` on pins of untouched nets when only the touched nets are routed again, so the ECO routes every signal net again
     - runs/top_eighth_pass.rst
   * - the flow behind the database
     - the tenth pass ran outside make from a copy of the flow of commit e5d4c38, which differs from that commit's flow in no file, but it starts from the ninth pass's ECO database, which came from a copy of the flow taken before the fixes listed in runs/top_ninth_pass.rst, section 4
     - runs/top_tenth_pass.rst, runs/top_ninth_pass.rst
   * - release 1.0
     - the clean-checkout ``make signoff`` (runs/release_1.0.rst) gives SIGNOFF PASS for the partition and SIGNOFF FAIL for the top: hold -2.95 ps at FF in the shift mode from ``scan_en``, clock pin slew 61.2 ps at TT at one ``pclk`` register behind a wire repeater of global routing; its own reports fail on clock skew (121.9 ps at SS) and clock-path slew (116.4 ps at SS); the figures of these notes stay those of the tenth pass
     - release 1.0
   * - eleventh pass
     - the clean-checkout ``make signoff`` of commit 9be926b (runs/top_eleventh_pass.rst) gives SIGNOFF PASS for the partition and SIGNOFF FAIL for the top on setup at SS alone, -3.0 ps on two input paths from ``scan_in`` (flat timing -18.4 ps; the hand-off's budgets of ``scan_in[0..6]`` and ``out_ready*`` fail at SS); shift-mode hold (+1.7 ps), clock pin slew at TT (58.9 ps) and the own clock skew (89.4 ps) pass; the own clock-path slew report fails (89.4 ps at SS at a split copy's input, 77.8 ps at TT at ``clk_trunk_east_9/A``, 71.0 ps in each partition); the clock phase for ``clk`` is 464.5, 353.4 and 290.0 ps at SS, TT and FF; the figures of these notes stay those of the tenth pass
     - eleventh pass
   * - twelfth pass
     - the clean-checkout ``make signoff`` of commit cecdd77 (runs/top_twelfth_pass.rst) gives SIGNOFF PASS for both levels (top setup +11.1 ps at SS, hold +4.3 ps at FF in both modes, clock pin slew at TT 56.0 ps, port skew 20.7 ps); flat timing, the clock latency report (skew 80.8 ps at SS, latest sink 566.3 ps), the hand-off's budgets and checks pass; the own clock-path slew report misses at ``wire14222/A``, 70.0 ps at SS, the first repeater on the ``pclk`` port's net; the clock phase for ``clk`` is 483.2, 365.3 and 298.3 ps at SS, TT and FF, and for ``pclk`` 311.7, 228.0 and 181.2 ps; the figures of these notes stay those of the tenth pass
     - twelfth pass
   * - thirteenth pass
     - both levels laid out again for the counter crossing's core reset flag (runs/top_thirteenth_pass.rst); the partition gives SIGNOFF PASS; the top's flat timing (setup +8.4 ps at SS, hold +2.3 ps at FF), clock latency report (skew 78.5 ps at SS, latest sink 563.8 ps), scan flush, four-state check and hand-off checks pass; the own clock-path slew report misses at ``clkbuf_leaf_15_pclk_regs_split_81/A``, 107.5 ps at SS and 103.9 ps at TT, a ``pclk`` leaf buffer's copy 168 um from its driver; the clock phase for ``clk`` is 488.0, 368.5 and 300.6 ps at SS, TT and FF, and for ``pclk`` 300.4, 224.8 and 182.2 ps; the figures of these notes stay those of the tenth pass
     - thirteenth pass
   * - fourteenth pass
     - both levels laid out again with the clock slew mend (runs/top_fourteenth_pass.rst); the partition gives SIGNOFF PASS; the top's release run passes every check of the layout (setup +8.1 ps at SS, hold +3.6 ps at FF, clock pin slew at TT 54.1 ps) and fails on the record alone (excepted endpoints 3,442 against 3,440 recorded); the own reports pass, but the partitions' clock pins are 24.6 ps apart at SS, against 15 ps, from the trunk's detour over M5; the figures of these notes stay those of the tenth pass
     - fourteenth pass
   * - fifteenth pass
     - the top laid out again with the trunk's row clear of the M6 straps and its legs guided along it (runs/top_fifteenth_pass.rst); ``make signoff`` in a clean clone of commit 1672a71 gives SIGNOFF PASS for the partition and SIGNOFF FAIL for the top, whose one failing check is ``electrical``: 3 pins over 320 ps at SS on one net, ``u_crossbar/wire29282/A`` at 344.8 ps, a repeater of the ECO's repair whose net the ECO's routing took round a crowded area; setup +10.3 ps at SS and hold +2.9 ps at FF in flat timing; partition clock pins 5.1 ps apart and flat skew 94.9 ps at SS; clock-path slew 67.4 ps at SS; the figures of these notes stay those of the tenth pass
     - fifteenth pass
   * - sixteenth pass
     - the top's ECO stage run again with a check of its touched nets' slew on their global routes, which buffered the net that failed the fifteenth pass (runs/top_sixteenth_pass.rst); ``make signoff`` in a clean clone of commit 8696748 gives SIGNOFF PASS for both levels: top setup +10.0 ps at SS and hold +2.8 ps at FF in both modes, worst slew 287.2 ps at SS, clock pin slew at TT 48.5 ps, IR drop 2.12%; partition clock pins 5.5 ps apart and flat skew 95.6 ps at SS; clock-path slew 67.5 ps at SS; the figures of these notes stay those of the tenth pass
     - sixteenth pass
   * - seventeenth pass
     - both levels laid out again from an empty build folder with each level's OpenROAD sessions at a fixed thread count, 4 for the partition and 12 for the top (runs/top_seventeenth_pass.rst); every stage figure read equals the sixteenth pass's (top setup +10.00 ps and hold +2.84 ps at the finish); ``make signoff`` in a clean clone of commit c651497 gives SIGNOFF PASS for both levels with the sixteenth pass's figures (top setup +10.0 ps, hold +2.8 ps, worst slew 287.2 ps at SS, IR drop 2.12%), and the own reports and the hand-off pass; a build at 8 threads (the default of ``THREADS``, which the stages took before) failed the top's ``electrical`` check with one pin at 333.8 ps at SS; the figures of these notes stay those of the tenth pass
     - seventeenth pass

The flat timing, clock latency and area reports pass on the tenth pass.
Flat timing of both levels with extracted parasitics times every endpoint
and gives setup +11.6 ps at SS in the functional mode and hold +4.5 ps at
FF in both modes (``make report-flat``). The clock latency and skew report
passes at SS, from 458.6 to 556.2 ps with 97.6 ps of skew, and at FF, from
272.5 to 363.1 ps with 90.7 ps (section 4.3). The hold buffers take 5.78%
of the top's standard-cell area (9,414 cells), and no cell is SLVT (``make
report-area``). Each miss of the project's own reports also stands in
``signoff/pending`` with its cause.

12 Runs
=======

The figures come from the runs below. The tenth pass's database
(``build/eco10/dongola_roi``) was made outside make, with the stage
commands that make prints, from the ECO database of the ninth pass
(``build/eco9/dongola_roi``), which was made the same way. Run H10 is the
tenth pass's hand-off, made with ``build/dongola_roi`` pointing at
``build/eco10/dongola_roi`` and the partition's second closure in
``build/roi_quarter``. It took 15 min 33 s, and its check passed
(``HANDOFF CHECK: PASS``). Its pins are those of run H9, the ninth pass's
hand-off.

.. list-table:: Runs behind the figures
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Command
     - Record
   * - H10
     - ``make handoff HANDOFF_DIR=build/handoff10 THREADS=2``
     - runs/top_tenth_pass.rst
   * - ECO, tenth pass
     - the ECO stage's sessions of commit e5d4c38 on ``build/eco9/dongola_roi/eco.odb``, in ``build/eco10/dongola_roi``
     - runs/top_tenth_pass.rst, section 2
   * - own reports, tenth pass
     - ``make REPORT_TOP_DIR=build/eco10/dongola_roi REPORT_QUARTER_DIR=build/roi_quarter report-slew report-clocks report-area report-flat``
     - runs/top_tenth_pass.rst, section 3
   * - four-state check, tenth pass
     - ``make OWN_XCHECK_STAGE=final own-xcheck-netlist``
     - runs/top_tenth_pass.rst
   * - scan flush, tenth pass
     - ``make OWN_SCAN_STAGE=final own-scan-top``
     - runs/top_tenth_pass.rst
   * - H9
     - ``make handoff HANDOFF_DIR=build/handoff9 THREADS=2``
     - runs/top_ninth_pass.rst, section 7
   * - own reports, ninth pass
     - ``make REPORT_TOP_DIR=build/eco9/dongola_roi REPORT_QUARTER_DIR=build/roi_quarter report-clocks report-slew report-area report-flat``
     - runs/top_ninth_pass.rst, section 6
   * - scan flush, ninth pass
     - ``make OWN_SCAN_STAGE=final own-scan-top``
     - runs/top_ninth_pass.rst, section 6
   * - top sign-off, ninth pass
     - ``signoff run signoff/dongola_roi.toml -D top=build/eco9/dongola_roi -D quarter=build/roi_quarter --record -j 8 --out build/signoff/e9_full``
     - runs/top_ninth_pass.rst, section 8
   * - partition sign-off, second closure
     - ``signoff run signoff/roi_quarter.toml --out build/signoff/q_final -j 4 --record``
     - runs/partition_second_closure.rst, section 7
   * - bump map
     - ``flow/bumps.tcl`` on ``build/pass5/dongola_roi/pdn.odb``
     - signoff/dongola_roi.bumps.toml

.. ==========================================================================
.. interface.rst : Dongola-ROI ports, registers and behaviour
.. ==========================================================================

=====================================
Dongola-ROI interface specification
=====================================

1 Overview
==========

Dongola-ROI receives one 8,192-pixel sensor row every 256 cycles of ``clk``
on a 512-bit pixel bus, keeps each row in a row bank, and sends every line of
every active region of interest (ROI) on one of four 128-bit valid/ready
streams, each line behind a header beat. The ROI table is written over APB
in the ``pclk`` domain and committed to the core. This document gives what
is seen at the ports and registers of ``dongola_roi`` and of its partition
``roi_quarter``. Pixels are 16 bits. A beat is 128 bits, eight pixels in
lanes 0 to 7, with lane ``l`` in bits ``16l+15`` to ``16l``.

2 Top-level ports
=================

The top-level ports are listed below. Every bus is in pin order with bit 0
at the west end of its group.

.. table:: ``dongola_roi`` ports

   =====================  =====  =====  ========================================================
   Port                   Dir    Width  Function
   =====================  =====  =====  ========================================================
   ``clk``                in     1      core clock, 1.0 GHz
   ``rst_n``              in     1      core reset, active low, asynchronous assertion
   ``pix_data``           in     512    slice ``s`` beat in bits ``128s+127`` to ``128s``
   ``pix_frame_start``    in     1      frame start pulse
   ``pix_row_start``      in     1      row start, with beat 0 of the row
   ``pix_row_end``        in     1      row end, with beat 255 of the row
   ``row_hold``           out    1      no row may start in the next cycle
   ``out_data``           out    512    stream ``k`` beat in bits ``128k+127`` to ``128k``
   ``out_valid``          out    4      stream ``k`` beat valid
   ``out_last``           out    4      stream ``k`` last data beat of a line
   ``out_ready``          in     4      stream ``k`` beat taken by the link layer
   ``pclk``               in     1      APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``            in     1      APB reset, active low, asynchronous assertion
   ``apb_psel``           in     1      APB select
   ``apb_penable``        in     1      APB enable
   ``apb_pwrite``         in     1      APB write
   ``apb_paddr``          in     12     APB byte address
   ``apb_pwdata``         in     32     APB write data
   ``apb_prdata``         out    32     APB read data
   ``apb_pready``         out    1      APB ready, 0 only while the APB side is in reset
   ``apb_pslverr``        out    1      APB error
   ``scan_en``            in     1      scan shift enable
   ``test_mode``          in     1      test mode: reset synchronisers bypassed, clock gates open
   ``scan_in``            in     8      scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``pclk``
   ``scan_out``           out    8      scan chain outputs, low while ``test_mode`` is low
   =====================  =====  =====  ========================================================

3 Pixel input
=============

3.1 Beats and rows
------------------

Slice ``s`` (0 to 3) covers columns ``2048s`` to ``2048s+2047``. In beat
``b`` (0 to 255) of a row, lane ``l`` of slice ``s`` carries the pixel of
column ``2048s + 8b + l``. Beat ``b`` is presented in cycle ``t0 + b``, where
``t0`` is the cycle in which ``pix_row_start`` is high. A row cannot be
stalled: all 256 beats arrive in consecutive cycles. ``pix_row_end`` is high
with beat 255 and in no other cycle of the row.

Rows are numbered within a frame. ``pix_frame_start`` sets the number of the
next row start to 0, and every row start after it, accepted or dropped,
advances the number by one, modulo 4,096. The frame number is the count of
frame starts since the last core reset, modulo 65,536, so rows before the
first frame start belong to frame 0 and are numbered from 0.

3.2 Row hold and row acceptance
-------------------------------

``row_hold`` is driven from a register. The timing generator samples it at
the end of each cycle, so a row start in cycle ``t`` is judged against the
value of ``row_hold`` in cycle ``t-1``. A row start is accepted when all of
the following hold:

- ``row_hold`` was low in cycle ``t-1``.
- No accepted row start came in cycles ``t-255`` to ``t-1``.
- No other row start, accepted or not, came in cycles ``t-2`` and ``t-1``.
- ``pix_frame_start`` is low in cycle ``t``.

A row start that breaks a rule is a protocol error: its row is dropped and
the matching error counter advances by one (section 6.3). An accepted row is
dropped and counted when ``pix_row_end`` is high in one of its beats 0 to 254
(early end) or low in beat 255 (missing end). A row end counts in
``ERRSTRAY`` whenever no accepted row covers its cycle, also after a row
start that was refused for the hold or gap rule, and is otherwise ignored.
A row end inside a row that was already dropped is not counted again. A
dropped row sends no line on any stream.

``row_hold`` is high during a core reset, from the edge that section 7.2
gives, and for at most 16 cycles after it, while no row bank is free, while
the window list of the next row is not ready (for at most 64 cycles after
each row start), and while the row 0 window list of the next frame is being
built (during a commit, and after a frame start that came while it was being
built). When ``row_hold`` was low in cycle ``t-1``, a row start in cycle
``t`` that keeps the other rules is always stored, and a frame start in
cycle ``t-1`` always takes effect for it.

Outside a core reset and the two cycles after it that section 7.1 gives, a
frame start always takes effect and is never an error. A frame start in
the middle of an accepted row does not disturb that row, which keeps its
number and frame.

3.3 Which pixels are stored
---------------------------

An accepted row that no enabled ROI of the active table covers claims no
row bank and is not stored. Otherwise the row claims one of eight row banks
at its start, and only the beats that hold a pixel of an active ROI are
written. The bank is released when every line of the row has been read, at
once when the row is dropped.

4 ROI table
===========

4.1 Fields
----------

The table has ``ROI_COUNT`` entries (16 in this implementation). Entry ``i``
describes ROI ``i`` with the fields below.

.. table:: ROI fields

   ============  =====  ====================================================
   Field         Bits   Meaning
   ============  =====  ====================================================
   enable        1      the ROI is in use
   stream        2      output stream of its lines
   row_first     12     first row of the ROI
   row_last      12     last row of the ROI, inclusive
   col_first     13     first column, 0 to 8191
   width_m1      11     width in pixels minus one, so 1 to 2,048 pixels
   ============  =====  ====================================================

ROI ``i`` is active on row ``r`` when it is enabled and
``row_first <= r <= row_last``. Its columns are ``c0 = col_first`` to
``c1 = min(col_first + width_m1, 8191)``. An ROI with ``row_last`` below
``row_first`` is never active. ROIs may overlap in any way.

4.2 Tables and commit
---------------------

Software writes a staging copy of the table over APB and then writes
``COMMIT``. The core copies the staged table into its pending table, builds
the row 0 window list from it, and acknowledges, after which ``COMMIT.busy``
clears. The pending table becomes the active table at the first frame start
after the core has finished the commit, which is no later than the first
frame start after ``COMMIT.busy`` reads 0. A commit discards a pending
table when it copies the staged table, so a frame start while
``COMMIT.busy`` is 1 activates the table that an earlier commit left
pending, the new one, or none, in which case the active table stays. Which
of these occurs is free, and a timing generator that needs a known table
waits for ``COMMIT.busy`` to read 0. A second commit before that frame start
replaces the pending table.

While ``COMMIT.busy`` is 1, writes to the staging table and to ``COMMIT``
are refused with ``apb_pslverr`` and change nothing. Reads are always
allowed. A commit can be delayed by rows that still use the table that it
replaces: the core writes the pending table only when no stored row refers
to the table held there, and ``COMMIT.busy`` stays 1 until then.

5 Output streams
================

5.1 Packets
-----------

Each line of each ROI is sent as one packet on stream ``stream`` of the ROI:
one header beat followed by ``N = ceil((c1 - c0 + 1) / 8)`` data beats.
``out_last`` is high on the last data beat and low on the header and on every
other beat. In data beat ``j`` (0 to ``N-1``), lane ``l`` carries the pixel
of column ``c0 + 8j + l`` of the line's row, or zero where that column is
above ``c1``. The pixel lane is therefore (column minus ``c0``) modulo 8.

.. table:: Header beat

   ===========  =====================================================
   Bits         Content
   ===========  =====================================================
   15:0         frame number
   31:16        row number (12 bits, upper bits zero)
   47:32        ROI number (6 bits, upper bits zero)
   63:48        line count, ``r - row_first`` (12 bits, upper bits zero)
   79:64        ``c0`` (13 bits, upper bits zero)
   95:80        width, ``c1 - c0 + 1`` (12 bits, upper bits zero)
   127:96       zero
   ===========  =====================================================

The frame number and table of a line are those in effect when its row
started.

5.2 Order and handshake
-----------------------

Each stream sends its packets in the order in which their rows were
accepted, and within a row in rising ROI number. Streams are independent,
and their relative order is free. A beat is transferred in a cycle in which
``out_valid[k]`` and ``out_ready[k]`` are both high. Once ``out_valid[k]``
is high, it stays high and ``out_data`` and ``out_last`` of stream ``k``
stay stable until the beat is transferred. ``out_valid`` may fall between
the beats of a packet. With ``out_ready`` held high and no other stream
reading the same banks, a stream sends a 2,048-pixel line in 257 cycles. A
bank conflict or an extractor that another stream holds costs the waiting
stream one cycle or more, and neither changes the data or its order. Idle
cycles between the lines of a stream are free.

A stream whose ``out_ready`` stays low stops only its own packets. It keeps
the banks of the rows that it has not yet sent, so a long stall ends in
``row_hold``. No beat is lost or repeated, whatever the pattern of
``out_ready``.

6 APB registers
===============

6.1 Access
----------

The APB port has no wait states: ``apb_pready`` is 1, except while the
APB side is in reset, when it is 0 and an access waits. That is from the
first rising ``pclk`` edge after ``presetn`` falls to the third rising edge
after it rises. Addresses are byte
addresses of 32-bit registers, and ``apb_paddr[1:0]`` is ignored. A write to
a read-only or unmapped address, or a refused write (section 4.2), sets
``apb_pslverr`` in its access phase and changes nothing. A read of an
unmapped address returns 0 with ``apb_pslverr`` set. Reserved bits read as
0.

6.2 Register map
----------------

The registers are listed below with their reset values (``presetn``).

.. table:: Register map

   ============  ========  ======  ==========  =================================================
   Address       Name      Access  Reset       Fields
   ============  ========  ======  ==========  =================================================
   0x000         ID        RO      0x524F4901  identification
   0x004         CONFIG    RO      ROI_COUNT   [5:0] ROI_COUNT
   0x008         COMMIT    RW      0x0         write [0]=1: commit; read [0]: busy
   0x010         ERRHOLD   RO      0x0         [15:0] row starts while ``row_hold`` was high
   0x014         ERRGAP    RO      0x0         [15:0] row starts too close or with a frame start
   0x018         ERREND    RO      0x0         [15:0] rows dropped for an early or missing end
   0x01C         ERRSTRAY  RO      0x0         [15:0] row ends outside every accepted row
   0x020         FRAMES    RO      0x0         [15:0] frame starts seen
   0x100 + 16i   ROWS      RW      0x0         [11:0] row_first, [27:16] row_last
   0x104 + 16i   COLS      RW      0x0         [12:0] col_first, [26:16] width_m1
   0x108 + 16i   CTRL      RW      0x0         [0] enable, [5:4] stream
   ============  ========  ======  ==========  =================================================

The entries of ROI ``i`` (``i`` below ``ROI_COUNT``) are at 0x100 + 16i.
Address 0x10C + 16i is reserved: it reads 0 without an error, and a write
to it is refused with ``apb_pslverr``. Writing 0 to ``COMMIT[0]`` does
nothing, and is refused with ``apb_pslverr`` while ``COMMIT.busy`` is 1.

6.3 Counters
------------

The five counters live in the core domain, count modulo 65,536 and are
cleared by a core reset only. They are carried into the ``pclk`` domain in
Gray code, so a read returns a value that the counter held within the last
four ``pclk`` cycles. A row start that breaks both the hold rule and the gap
rule counts in ``ERRHOLD`` only.

A counter counts an event at the second ``clk`` edge after the event is at
the pins.

7 Resets
========

7.1 Minimum lengths
-------------------

Both resets may be asserted asynchronously and are released through a
synchroniser in their own domain. The clocks must run during a reset.

.. table:: Reset lengths

   =========  =====================  ===========================================
   Reset      Minimum low time       Clears
   =========  =====================  ===========================================
   rst_n      16 ``clk`` cycles      every core register, the partitions included
   presetn    4 ``pclk`` cycles      the staging table, ``COMMIT`` and the APB side of the crossing
   =========  =====================  ===========================================

The core takes ``pix_frame_start``, ``pix_row_start`` and ``pix_row_end``
from the third ``clk`` cycle after the first ``clk`` edge that sees
``rst_n`` high, and ignores them before, because the release passes the
synchroniser and one more register in each unit. An APB access in the first
``pclk`` cycle after ``presetn`` rises is held by ``apb_pready`` until the
synchroniser has released the APB side, and then completes. A row start
may come in the first cycle after one in which ``row_hold`` was low.

7.2 Core reset alone
--------------------

A core reset drops every stored row and every packet not yet sent, clears
the active and pending tables to all disabled, clears the counters and the
frame number, and drives ``out_valid`` low and ``row_hold`` high. Both take
these values at the second ``clk`` edge after ``rst_n`` falls, or at the
third when the fall comes too late in the cycle for the first edge to take
it, and keep them to the end of the reset. A packet that the reset cuts
ends without ``out_last``. The staging table keeps its contents. A commit
that the core has not yet acknowledged completes after the core reset ends,
so the staged table becomes the pending table and is active from the next
frame start. A commit that the core had already acknowledged is lost with
the pending table, and ``COMMIT.busy`` clears when the handshake ends.

7.3 APB reset alone
-------------------

An APB reset clears the staging table and ``COMMIT``, and leaves the core,
its tables and the traffic alone. A commit that it cuts either completes or
is discarded. A discarded commit also discards a pending table that was
waiting for a frame start. In both cases the active table stays in use, and
a new commit may be written as soon as ``COMMIT.busy`` reads 0.

8 Conflicts and their outcomes
==============================

Every case in which two requests can meet on one address, register,
memory or port is listed below with its outcome. Where the outcome depends
on timing that the ports do not show, the table says that the order is
free and gives every outcome that can occur. The last column names the
section that states the rule.

.. list-table:: Conflicts
   :header-rows: 1
   :widths: 36 48 16

   * - Case
     - Outcome
     - Section
   * - APB write to a staging entry while ``COMMIT.busy`` is 1
     - refused with ``apb_pslverr``, entry unchanged
     - 4.2
   * - APB write to ``COMMIT`` while ``COMMIT.busy`` is 1
     - refused with ``apb_pslverr``, the running commit goes on
     - 4.2
   * - APB read of the staging table or ``COMMIT`` during a commit
     - allowed, returns the staged values and busy = 1
     - 4.2, 6.1
   * - APB read of a counter while it advances
     - returns a value that the counter held within the last four ``pclk``
       cycles
     - 6.3
   * - APB access while the APB side is in reset
     - held by ``apb_pready`` = 0 and completed after the release
     - 6.1, 7.1
   * - Commit while stored rows refer to the table that it replaces
     - the commit waits, busy stays 1
     - 4.2
   * - Commit during a frame
     - the table is used from the next frame start
     - 4.2
   * - Second commit before the frame start that activates the first
     - the second table replaces the pending one
     - 4.2
   * - Frame start while ``COMMIT.busy`` is 1
     - the table that an earlier commit left pending, the new one or none
       becomes active, and with none the active table stays, the order is
       free
     - 4.2
   * - Frame start during an accepted row
     - the row keeps its number, frame and table
     - 3.2
   * - Row start while ``row_hold`` was high
     - row dropped, ``ERRHOLD`` + 1
     - 3.2
   * - Row start in the cycle of a frame start
     - row dropped, ``ERRGAP`` + 1, row number 0 used
     - 3.2
   * - Row start within 255 cycles of an accepted start, or within two
       cycles of any start
     - row dropped, ``ERRGAP`` + 1
     - 3.2
   * - Row start that breaks the hold rule and the gap rule
     - row dropped, ``ERRHOLD`` + 1 only
     - 6.3
   * - Row end inside a row already dropped
     - not counted again
     - 3.2
   * - Counter at 65,535 and a further event
     - the counter wraps to 0
     - 6.3
   * - Overlapping ROIs on one row
     - every ROI's line is sent in full, on a shared stream in rising ROI
       number; the pixels are stored once
     - 4.1, 5.2
   * - Two streams on one bank or one extractor of a partition
     - one waits a cycle or more, the data and order of every stream are
       unchanged
     - 5.2
   * - Lines of different streams
     - independent, their relative order is free
     - 5.2
   * - Row-bank write and read of one bank
     - never meet: a row is read only after it counts as stored, 4 cycles
       after its registered end, and a bank is written again only after it
       is released
     - 3.3
   * - Landing beat and output read on a stream buffer
     - the landing is written first, reads resume after it
     - 5.2
   * - Core reset and APB reset together
     - each acts as in 7.2 and 7.3; a commit that they cut completes or is
       discarded, the order is free, and either way no ROI is enabled
       after both have ended
     - 7.2, 7.3
   * - Partition: ``pix_row_start`` with ``pix_frame_start``, or a
       ``win_`` write to a mask in the cycle in which it is loaded
     - never sent by the top
     - 9.2
   * - Partition: two extractors on one bank in one cycle
     - never sent by the top
     - 9.3

9 Partition ports
=================

9.1 Port list
-------------

``roi_quarter`` is one 2,048-column slice. Every functional input and output
is registered inside the partition next to its pin. ``clk``, ``scan_en``,
``test_mode`` and the scan ports are not registered. Every port is on the
south edge.

.. table:: ``roi_quarter`` ports

   ====================  =====  =====  ============================================================
   Port                  Dir    Width  Function
   ====================  =====  =====  ============================================================
   ``clk``               in     1      core clock
   ``rst_n``             in     1      synchronous reset, active low, registered in the top
   ``scan_en``           in     1      scan shift enable
   ``test_mode``         in     1      test mode
   ``scan_in``           in     4      scan chain inputs
   ``scan_out``          out    4      scan chain outputs
   ``pix_data``          in     128    slice beat
   ``pix_row_start``     in     1      first beat of a stored row
   ``pix_bank``          in     3      bank of that row, valid with ``pix_row_start``
   ``pix_frame_start``   in     1      copy the row 0 mask into the next-row mask
   ``win_op``            in     2      0 none, 1 clear the target mask, 2 set beats in the target mask
   ``win_target``        in     1      0 next-row mask, 1 row 0 mask
   ``win_first``         in     8      first beat of the range
   ``win_last``          in     8      last beat of the range, inclusive
   ``req_read``          in     2      extractor ``e`` reads a beat
   ``req_bank``          in     6      bank, bits ``3e+2`` to ``3e``
   ``req_beat``          in     16     beat, bits ``8e+7`` to ``8e``
   ``req_emit``          in     2      extractor ``e`` sends a beat
   ``req_phase``         in     6      pixel phase ``p``, bits ``3e+2`` to ``3e``
   ``req_mask``          in     16     output lanes kept, bits ``8e+7`` to ``8e``
   ``req_tag``           in     4      stream of the beat, bits ``2e+1`` to ``2e``
   ``rd_valid``          out    2      extractor ``e`` beat valid
   ``rd_data``           out    256    extractor ``e`` beat, bits ``128e+127`` to ``128e``
   ``rd_mask``           out    16     lanes of the beat that carry pixels
   ``rd_tag``            out    4      stream of the beat
   ====================  =====  =====  ============================================================

9.2 Writer
----------

The partition holds three 256-bit beat masks: the next-row mask, the row 0
mask and the current mask. ``win_op`` = 1 clears the target mask and
``win_op`` = 2 sets bits ``win_first`` to ``win_last`` of it. When
``pix_frame_start`` is high, the next-row mask is loaded from the row 0
mask. When ``pix_row_start`` is high, the current mask is loaded from the
next-row mask, and the 256 beats starting with that one are written to bank
``pix_bank`` at address ``b`` wherever bit ``b`` of the current mask is set.
A beat whose bit is 0 is not written, and keeps what the bank held.
The top never sends ``pix_row_start`` less than 256 cycles after the
previous one, never sends it with ``pix_frame_start``, and never writes a
mask in the cycle in which the partition loads from it.

9.3 Extractors
--------------

Each extractor ``e`` takes one command per cycle. A command with
``req_read[e]`` set reads beat ``req_beat`` of bank ``req_bank``; the two
extractors never read one bank in the same cycle. Each extractor keeps the
last beat that it read as its held beat ``H``. A command with ``req_emit[e]``
set sends one output beat built from ``H`` (as it was before the command)
and the beat ``C`` that the same command reads, by the phase ``p``:

- lane ``l`` below ``8-p`` is lane ``l+p`` of ``H``;
- lane ``l`` from ``8-p`` on is lane ``l+p-8`` of ``C``;
- lanes whose ``req_mask`` bit is 0 are zero.

The beat leaves on ``rd_data`` exactly 6 cycles after the command is at the
``req_`` pins, with ``rd_valid`` high, ``rd_mask`` equal to ``req_mask`` and
``rd_tag`` equal to ``req_tag``. While ``rd_valid[e]`` is 0, the data, mask
and tag of extractor ``e`` are 0, except that the data is undefined during a
core reset of the partition and in the cycle after it. With ``p`` = 0 every
lane comes from ``H``.
A command with neither bit set does nothing. The data of a lane whose mask
bit is 1 and that comes from a beat that was not read is undefined.

10 Port timing reference
========================

Every port delay of either level counts from the mean arrival of its clock
at that level's registers (``at_mean_arrival`` in the constraints), not
from the clock pin. That mean is the phase to which a neighbour balances
its own clock: a neighbour whose registers are clocked at the same phase
sees the budgets of the Dongola-ROI block specification, section 12.

.. table:: Mean clock arrival at the registers, from the clock pin, functional mode

   ===============================  =========  =========  =========  ============================================
   Level and clock                  SS         TT         FF         Run
   ===============================  =========  =========  =========  ============================================
   ``roi_quarter``, ``clk``         240.7 ps   174.0 ps   137.2 ps   partition sign-off, first pass
   ``dongola_roi``, ``clk``         513.3 ps   396.7 ps   330.8 ps   hand-off reports, fifth pass of the top
   ``dongola_roi``, ``pclk``        315.6 ps   232.1 ps   185.3 ps   hand-off reports, fifth pass of the top
   ===============================  =========  =========  =========  ============================================

The top's figures are preliminary, from the fifth routed pass, and are
replaced from the final database. The Dongola-ROI integration notes,
section 4, give how they were measured and the skew that a neighbour may
add.

The top places each partition's clock pin on its tree so that the
partition's registers arrive with the top's own, and the hand-off
constraints of the partition are written against the partition's mean,
so the top's stations and the partition's port registers meet at one
phase at every corner.

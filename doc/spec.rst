.. ==========================================================================
.. spec.rst : Dongola-ROI block specification and implementation plan
.. ==========================================================================

===============================
Dongola-ROI block specification
===============================

1 Design
========

Dongola-ROI is the readout back end of the logic die of a stacked
machine-vision sensor. It takes one 8,192-pixel row every 256 cycles from the
column back end as four 128-bit slice beats per cycle, keeps each row in a
row bank, and sends every line of every active region of interest (ROI) on
one of four 128-bit valid/ready streams, each line behind a header beat. It
is implemented in ASAP7 at 1.0 GHz and signed off at SS, 0.63 V, 100 C, with
hold also closed at FF.

The block has two levels. Four identical column-quarter partitions
(``roi_quarter``, instances ``u_quarter0`` to ``u_quarter3`` from west to
east) each hold one 2,048-column slice: eight row banks, the row-bank writer
and two ROI extractors. The top level (``dongola_roi``) holds the APB
register file, the ROI scheduler, the segment issue unit, one station under
each partition, the reorder crossbar and four packetizers with their stream
buffers. What is seen at the ports and registers is given in the
Dongola-ROI interface specification.

2 Names and parameters
======================

The names below are used by the RTL, the constraints, the flow and the
sign-off configurations.

.. table:: Names

   ==============================  ===========================================
   Item                            Name
   ==============================  ===========================================
   Top level                       ``dongola_roi``
   Partition                       ``roi_quarter``, ``u_quarter0`` to ``u_quarter3``
   Core clock                      ``clk``, 1.0 ns
   APB clock                       ``pclk``, 10 ns, asynchronous to ``clk``
   Resets                          ``rst_n`` (core), ``presetn`` (APB), active low
   Modes                           ``func`` and ``shift`` (both clocks at 10 ns)
   Test controls                   ``scan_en``, ``test_mode``
   Sizing parameter                ``ROI_COUNT``, 16 (16 to 48 allowed)
   ==============================  ===========================================

The shared constants are in the package ``roi_pkg``.

.. table:: Constants

   ==================  =====  ===============================================
   Constant            Value  Meaning
   ==================  =====  ===============================================
   ``QUARTERS``        4      partitions and slices
   ``STREAMS``         4      output streams
   ``BANKS``           8      row banks per partition
   ``EXTRACTORS``      2      extractors per partition
   ``HAUL_STAGES``     2      registers between the centre and a partition, each way
   ``LAND_LATENCY``    12     cycles from a command at the issue register to its landing
   ``STORE_DELAY``     4      cycles from a registered row end to the row counting as stored
   ``SKID_DEPTH``      16     flop skid entries per stream
   ``BUFFER_DEPTH``    256    stream buffer entries per stream
   ==================  =====  ===============================================

3 Units
=======

Each unit is one module in its own file. Memories, clock gates and
synchronisers sit behind wrappers.

.. table:: Units

   =======================  =========  =========================================================
   Module                   Level      Function
   =======================  =========  =========================================================
   ``apb_regs``             top, pclk  APB decode, staging table, ``COMMIT`` request, counter reads
   ``table_crossing``       top        commit handshake synchronisers, Gray counter crossing
   ``roi_scheduler``        top        tables, sort, row acceptance, banks, window builder, line tasks
   ``segment_issue``        top        four stream sequencers, extractor ownership, bank arbitration
   ``station``              top, x4    pixel delay, request launch and read-data capture registers
   ``reorder_crossbar``     top        read-data hauls, boundary-beat merge, steering to streams
   ``packetizer``           top, x4    header beat, 16-beat skid, stream buffer, output register
   ``roi_quarter``          partition  port registers, writer, bank array, two extractors
   ``row_writer``           partition  beat masks, beat counter, bank write
   ``bank_array``           partition  eight banks, per-bank address select, read select
   ``roi_extractor``        partition  held beat, funnel shifter, lane mask, output register
   ``sram_256x128``         both       wrapper of ``fakeram_256x128``
   ``clock_gate``           both       wrapper of ``ICGx1_ASAP7_75t_R``
   ``sync_2ff``             top        two-stage synchroniser
   ``reset_sync``           both       reset synchroniser with test bypass
   ``haul_pipe``            top        plain register pipeline for long wires
   =======================  =========  =========================================================

4 Data flow
===========

4.1 Write path
--------------

Each slice of ``pix_data`` is registered in the station under its partition.
The framing pins are registered once at the centre, where the scheduler
decides in the next cycle whether a row start is accepted, which bank it
claims, and whether a frame start copies the row 0 mask. These decisions
travel to the four stations through ``HAUL_STAGES`` registers, and each
station delays its slice so that beat 0 reaches the partition's ``pix_``
pins with ``pix_row_start``. With a row start at the pins in cycle ``t``,
the partition sees it in cycle ``t+4`` and writes beat ``b`` at the macro
clock edge that ends cycle ``t+6+b``.

4.2 Window lists
----------------

A window list is kept in each partition as a 256-bit beat mask, one bit per
beat of the slice. Overlapping and touching column spans merge in the mask,
so the stored beats of a row are the union of the active ROIs' spans, each
beat once. The scheduler builds a list by sending a clear and then one beat
range per active ROI and partition over ``win_``. The next-row mask is
rebuilt after every row start, accepted or dropped, for the following row
number. The row 0 mask is rebuilt after every commit from the pending table.
At a frame start, every partition copies its row 0 mask into its next-row
mask, so a row 0 that starts one cycle later already has its list.

4.3 Read path
-------------

Once a row is stored, the scheduler turns it into line tasks, one per ROI
that is active on the row, and hands each stream its own tasks in ROI order.
The segment issue unit steps each task through its landing slots and sends
one command per slot to the extractors of the partitions that hold the
slot's beats. The read data returns through the stations and the hauls to
the crossbar, which merges the two halves of a beat that spans two
partitions and steers each beat to its stream's packetizer, where the header
beat is inserted.

5 Read latency
==============

The specification allows at most 9 cycles from the top's read request to
aligned data captured at the top. The pipeline has 7, and the table gives
each register. No further port stage is allowed, and the two spare cycles
are kept as margin.

.. table:: Read pipeline

   ====  ==================================================  =========
   Edge  Register                                            Level
   ====  ==================================================  =========
   0     request launch, in the station under the partition  top
   1     request port register                               partition
   2     bank address and enable at the macro                partition
   3     macro read                                          partition
   4     read register after the 8:1 bank select, held beat  partition
   5     funnel shift, first half                            partition
   6     funnel shift, second half, lane mask, output port   partition
   7     capture register, in the station                    top
   ====  ==================================================  =========

A command leaves the issue register in cycle ``i``, passes one haul register
and the station launch register (the two forward stages), and is at the
partition's ``req_`` pins in cycle ``i+2``. Its beat is at the ``rd_`` pins in cycle ``i+8``, in the
capture register in ``i+9``, at the crossbar after the two return haul
registers in ``i+11`` and in the crossbar's merge register in ``i+12``, which is
``LAND_LATENCY``.

A read of a row must reach the macro after the last write of that row. The
last write is at the edge that ends cycle ``t+261`` for a row started at the
pins in cycle ``t``, and the row end is registered at the centre in cycle
``t+256``. A command issued in cycle ``i`` reads the macro at the edge that
ends cycle ``i+4``, so ``i >= t+258`` is enough. The row counts as stored
``STORE_DELAY`` = 4 cycles after its registered end, two cycles later than
needed.

6 ROI scheduler
===============

6.1 Tables and commit
---------------------

The core holds two table copies of ``ROI_COUNT`` entries and a start-row
order for each. One copy is active. The other is pending when a commit has
filled it and no frame start has activated it yet, and is retired
otherwise. A commit runs these steps:

1. Wait until the non-active copy is referenced by no row that is being
   written or is stored, and no frame start is seen in this cycle.
2. Raise ``row_hold`` and wait two cycles, so that a row or frame start that
   the timing generator launched against a low ``row_hold`` still finds the
   row 0 mask intact. If a frame start switched the active copy meanwhile,
   go back to step 1.
3. Clear the pending and row 0 valid flags and copy the staged table into
   the non-active copy in one cycle. The staged table is held stable by the
   four-phase handshake, so it is sampled as qualified data.
4. Sort the copy by start row, one entry per cycle (section 6.2).
5. Build the row 0 mask from the copy (section 6.3).
6. If the synchronised request is still high, set the pending and row 0
   valid flags and raise the acknowledge. If it has fallen, an APB reset cut
   the commit: discard the copy and rebuild the row 0 mask from the active
   table.
7. Lower ``row_hold`` (if nothing else holds it), and drop the acknowledge
   once the request has fallen.

At each frame start, a valid pending copy becomes active, and every
partition copies its row 0 mask into its next-row mask. If the row 0 mask
was not valid at that frame start, the next-row mask is rebuilt for row 0 of
the active table before ``row_hold`` falls.

6.2 Sort by start row
---------------------

The order of a copy lists its entries by ``row_first``, disabled entries
last, ties by entry number. Entry ``i`` finds its rank by comparing its key
``{~enable, row_first}`` with every key in one cycle, and the order array is
written at that rank in the next. The window builder walks this order and
stops at the first entry that starts after the target row, so a list costs
one cycle per ROI that has started.

6.3 Window builder
------------------

The builder serves one job at a time: the next-row list of the active table
for a given row number, or the row 0 list of a given copy. A job sends a
clear to every partition, then walks the order and, for each active ROI,
sends each partition the beat range that its span covers there. A row start
or frame start aborts a next-row job, and a new one starts for the new row
number. A job takes at most ``ROI_COUNT`` + 6 cycles.

6.4 Row acceptance and banks
----------------------------

The scheduler applies the acceptance rules of the interface specification
to the registered framing pins, with ``row_hold`` as it was at the pin one
cycle before the start. It also drops a row start that comes within two
cycles after any other row start, because the next-row mask of its row
number cannot be ready then. An accepted row whose ROI set is empty claims
no bank. Otherwise it claims the lowest free bank and records the bank's
row number, frame number, table copy and active-ROI vector. The bank is
released at once when the row is dropped for a bad end.

6.5 Line tasks and bank release
-------------------------------

Stored rows enter an eight-entry order list. Each stream keeps its own
pointer into the list, takes the row's ROIs of its stream in rising ROI
number as tasks, and moves on when none is left. A task carries the bank,
frame and row numbers, ROI number, line count and the columns ``c0`` and
``c1``. Each bank counts its tasks that have been handed over and not yet
reported done. A bank is free again when every stream has passed its row
and its count is zero.

7 Segment issue
===============

7.1 Landing slots
-----------------

A task for columns ``c0`` to ``c1`` has ``N = ((c1 - c0) >> 3) + 1`` data
beats, phase ``p = c0 mod 8``, first source beat ``B0 = c0 >> 3`` and last
source beat ``B1 = c1 >> 3``, in the global numbering in which source beat
``g`` lies in partition ``g >> 8`` at local beat ``g mod 256``. The task
takes ``N + 1`` landing slots:

- Slot -1 carries the header and reads source beat ``B0``.
- Slot ``k`` (0 to ``N-1``) sends data beat ``k``. It reads source beat
  ``B0 + k + 1`` if that beat is not above ``B1``, and emits the beat built
  from the held beat ``B0 + k`` and the one it reads.

The output lane ``l`` is kept when ``8k + l <= c1 - c0``. Lanes below
``8 - p`` come from the held beat and lanes from ``8 - p`` on from the read
one. When the held and read beats lie in different partitions, the slot
sends two commands: an emit without a read to the held beat's partition,
with only the lanes below ``8 - p``, and a read with an emit of the other
lanes to the next partition. The crossbar merges the two halves, which land
in the same cycle.

7.2 Extractor ownership and arbitration
---------------------------------------

A stream takes an extractor of a partition at its first command there and
keeps it until its last command there, so that the held beat is its own.
In each cycle, a stream issues its next slot when it is not paused, owns or
can take a free extractor in each partition that the slot uses, and no
stream of higher priority reads the same bank in the same partition. The
priority rotates every cycle, and the order for the next cycle is
registered a cycle ahead. At most one stream takes a new extractor in a
partition in a cycle, and a second taker waits a cycle, so that the choice
of the lowest-numbered free extractor never depends on another grant.
Since a task moves only eastward across
partitions and a stream waits for an extractor only while holding ones to
the west, no wait can close a cycle.

7.3 Admission and pause
-----------------------

A stream counts the free places of its packetizer, 272 (skid and buffer)
less every beat reserved and not yet sent on the link. A task starts, with
its slot -1, only when ``N + 1`` places are free, and reserves them. A
started task therefore never waits for the link, and a stream that the link
has stopped holds no extractor once its started task is issued. The
packetizer pauses its stream while its buffer holds data and ``out_ready``
was high in the previous cycle. The pause is registered once more at the
issue unit, so it stops new slots one cycle after the packetizer raises it.

7.4 Done reports
----------------

When a task's last slot is issued, a report of its bank is delayed by 10
cycles, past the capture register of its last read, and sent to the
scheduler.

7.5 Rules settled by the protocol model
---------------------------------------

The Murphi models of the bank protocol and the issue pipeline needed the
rules below, which are part of this specification. The Dongola-ROI protocol
model document, section 7, gives the full list and the counterexamples.

- A stream passes a row when it takes its last task of the row, and at once
  when the row has no line for it.
- Stored rows are served in the order of the order list, never by bank
  number.
- A stream takes an extractor at a task's first command in a partition and
  frees it at that task's last command there. Only the extractor of the
  task's last read may stay with the stream, and only when the next task
  starts in that partition and has already been admitted. Without that last
  condition, two streams whose links have stopped can hold both extractors
  of a partition and stop a third stream.
- The first command of a task in a partition is always a read.
- A slot issues all of its commands in one cycle or none, and the east
  command of a split slot always emits, with an all-zero lane mask at phase
  0, so the crossbar always merges two halves.
- A stream with a stopped link is not paused, so it issues the rest of a
  started task.
- At most one stream takes a new extractor in a partition in one cycle; a
  second taker waits a cycle.

8 Crossbar and packetizer
=========================

The crossbar registers each partition's read data through two haul stages,
keeps the lanes that ``rd_mask`` marks, and ORs the beats of each stream
from all eight extractors into its merge register. The segment issue unit
sends each stream's slot kind (header or data) through a ``LAND_LATENCY``
delay line, so that it lands with the beat, and writes the header fields
into a FIFO of eight entries when slot -1 is issued. The packetizer counts
the data beats of each line itself, from the width in the header, to place
``out_last``.

A landing beat enters the skid while the stream buffer is empty and no
buffer read is in flight, and is written into the buffer otherwise. The
buffer is single-port: a landing write takes the cycle, and a read refills
the skid in any cycle without a landing. The buffer's read data is
registered at the macro, and landings and refills reach the 16 skid entries
through one skid write register, whose source select is itself registered.
The last stage of the landing delay line sits in the packetizer, so the
header beat is formed a cycle ahead and ORed into the landing beat. The skid
head is copied into a
next-beat register, which feeds the output register, so that ``out_ready``
drives only the load of the output register and the pop of the next-beat
register, and never the skid's read select.

9 Clocks, resets and test
=========================

The APB register file, the staging table and the APB side of the crossing
are the only ``pclk`` logic. Every crossing is a two-flop synchroniser
(commit request, acknowledge, core reset flag, counter bits in Gray code) or
data held stable under a synchronised qualifier (the staged table).

Outside a core reset each counter's Gray word changes in one bit at a time.
A core reset clears every word in one step, so ``table_crossing`` registers
a core reset flag from the synchronised reset, holds the Gray words in the
flag's first cycle and clears them from its second. The ``pclk`` copy loads
0 while the synchronised flag is high, and never a word that may be taken
part old and part new. The flag stays high for the whole reset, at least 16
``clk`` cycles, so the cleared words have passed the synchroniser before the
copy takes them again.

Each domain has one reset synchroniser, whose output is bypassed by
``test_mode``. All other registers use synchronous resets. Each top-level
unit of the core domain registers the synchronised reset once, so no reset
net spans the die, and data registers that are written before they are
read have no reset. The partition's ``rst_n`` is a register in its station
fed from the station's own copy, and the partition registers it once more
at its pin.

Scan is full. Flops are swapped to ``SDFH`` cells and stitched by script.
The top has eight chains and each partition four, and no chain changes
clock. The top's ``pclk`` flops form chain 7 alone, and its ``clk`` flops
and the partitions' chains share chains 0 to 6, whose lengths stay within
10% of each other. Each partition chain joins the top chain whose flops lie
nearest to its pins, because it leaves the partition through a lockup
latch half a cycle late and the next flop must be close. Shift time follows the longest chain. Each top chain
ends on a flop that its own domain's reset clears within four clock edges,
and its ``scan_out`` passes an AND gate with ``test_mode``, so that it is
low outside test mode and known after reset in test mode. A top chain has
no lockup latch of its own, since its hops are put in clock-leaf order
after the tree and repaired for hold in the shift mode. Each chain of a
partition leaves through a lockup latch. Clock gates are
``ICGx1`` cells behind ``clock_gate``, with the test enable driven by
``test_mode``. ``scan_en`` and ``test_mode`` are buffered nets, never
registered and never on a chain.

10 Floorplan
============

The outline is a rectangle of about 843 x 209 um, 4:1. The four
partitions lie west to east in slice order along the north edge, the two
east of the centre column mirrored so that every partition's read ports face
it. The top owns a band 63 um high along the south edge, which carries every
east-west wire between the partitions and the column, and a centre column
about 95 um wide between partitions 1 and 2. The channels between partitions 0 and 1
and between partitions 2 and 3 are plain and 8 um wide. The sizes are
derived from the first synthesis in the Dongola-ROI floorplan document.

Each partition stands its eight banks upright in one row, in four pairs that
face a 10 um pin channel. Each bank is flipped so that its clock pin lies at
its south end. The writer and the extractors sit in the strip between the
banks and the ports on the south edge. The partition routes on M1 to M6,
with M1 and M2 rails and M5 and M6 straps, and gives its supply pins on M6.

The band holds the four stations, each directly under its partition, and
the hauls to the centre. The scheduler, the tables, the APB register file
and the segment issue unit sit at the centre, so only the APB bus crosses
the band from the west edge. The centre column holds the four stream
buffers as two facing pairs at its north end, with the crossbar and the
packetizers below them and the output pins under it. The top routes signals
on M1 to M7. Its power grid uses M7 to M9, and is fed from a bump array on
M9 with a pitch of 50 um per rail.

.. table:: Pins by interface

   ===================================  ======  ======================================
   Interface                            Edge    Place
   ===================================  ======  ======================================
   ``pix_data`` slice ``s``             south   under partition ``s``, bit 0 west
   framing pins                         south   centre
   ``clk``                              south   centre
   ``out_*``                            south   centre group, bit 0 west
   ``row_hold``, ``rst_n``              west
   APB, ``pclk``, ``presetn``           west
   ``scan_*``, ``test_mode``            west
   partition ports                      south   of the partition
   ===================================  ======  ======================================

11 Power
========

The power budget is about 60 mW of logic and 108 mW of memory, taken as
3 mW for each of the 36 macros because their model carries no power. The
static IR drop limit of 3% of the supply is shared as 0.5% inside each
partition and 2.5% in the top, because a block's own grid drops little and
the top's drop depends on the bump feed. Each bump is given to sign-off as
source points spread on the M9 straps under its 16 um pad.

12 Timing budgets
=================

The period is 1.0 ns, with 30 ps of setup uncertainty, 10 ps of hold
uncertainty and 5% derates on cells and nets, early and late. The macros
carry a 10% derate because they have a typical view only, and figures that
rest on it are estimates. Port delays count from the mean clock arrival at
the registers of the level (``at_mean_arrival``), which is the phase to
which a neighbour must balance its clock.

.. table:: Top-level port budgets

   =========================  =========  ==========  ===========
   Ports                      Clock      Input (ps)  Output (ps)
   =========================  =========  ==========  ===========
   ``pix_*``                  ``clk``    400
   ``out_ready``              ``clk``    500
   ``out_data/valid/last``    ``clk``                450
   ``row_hold``               ``clk``                550
   ``apb_*``                  ``pclk``   4000        4000
   =========================  =========  ==========  ===========

Every partition port is registered inside the partition next to its pin,
and every top-level register that drives or captures a partition port sits
in the station under the partition. A boundary path therefore has a
register and a short wire on each side of the pin, and each side is given
half of the period.

.. table:: Partition port budgets

   ======================  =========  ================  ================
   Ports                   Clock      Max delay (ps)    Min delay (ps)
   ======================  =========  ================  ================
   inputs (partition)      ``clk``    500               0
   outputs (partition)     ``clk``    500               0
   ======================  =========  ================  ================

Registers on port paths must arrive within 30 ps of their clock's mean
arrival at every corner. Hold across the boundary is closed in flat timing
at FF.

13 Clock budget
===============

The clock enters at the south centre. Its budget at SS is 230 ps from the
``clk`` pin to each partition's clock pin and 280 ps inside the partition,
510 ps in all against the limit of 600 ps. Latency is measured with the 5%
derate and the clock port's driving cell, which add about 50 ps. Skew is
planned at 80 ps across the whole core domain, flat, against the limit of
100 ps. The macro clock pins are taken off the macro tree and hung on the
register tree, so that they are balanced with the flops.

The trees are built by the flow's clock tree stage as follows.

- Each bank and stream buffer leaves the clock net while the tree is
  built. Afterwards it gets a clock buffer of its own beside its clock pin,
  driven by the net above the register leaf nearest to it, so that it is
  clocked with its neighbouring registers. Its 25 fF clock pin on a shared
  leaf slowed that leaf's edges beyond the 60 ps clock slew limit at TT.
- At the top, the core clock runs on a designed trunk, and every partition
  clock pin hangs at one of its ends (section 13.1). The top's registers,
  clock gates and stream buffers hang on leaf trees that the tree builder
  grows below taps of the trunk. The APB clock's tree comes from the same
  run of the tree builder, from its own port.
- At the top, a clock driver whose loads see more than the clock-path
  limit less 10 ps at SS on the placement estimates takes the next size,
  and a buffer of the largest size gives half of its loads to a copy of
  itself halfway between it and them. A clock load more than 70 um from
  its driver that sees more than 45 ps at SS is fed through a chain of
  buffers whose wires are at most 70 um long. The routed top's ECO does
  the same on the extracted wires against 55 ps at SS, and a clock gate
  of the RVT flavour whose loads still see more after the ECO's routing
  takes the LVT flavour, whose layout is the same.
- The banks' 50 ps input hold is met by hold repair, which may use the HB
  delay cells.
- Each run of directly joined flops of one clock in a top scan chain is
  put in the order of its clock leaves, so that scan hops rarely cross
  between branches of the tree. Where the stage after a run is entered
  through a buffer, that buffer can also drive logic, so the run's last
  flop keeps its place, and the flop that ends a chain keeps it too. The
  chains keep their flops, lengths and ends, and no run mixes clocks.

13.1 Top clock trunk
--------------------

The trunk starts at a BUFx12f beside the ``clk`` port at the south centre
(x = 421.5 um). It rises to a row at least 3 um below the partitions'
clock pins, runs west and east to the midpoint of each pair of partition
clock pins, and branches there to a buffer on the row below each pin. The
row lies 0.6 um clear of the power straps on M6, the only horizontal layer
of the clock nets' range, so that the global routing tile that holds the
trunk keeps all of its M6 tracks: on the current floorplan the first row
3 um below the pins shares its tiles with a VDD strap, and the trunk runs
at y = 60.5 um, 4.4 um below the pins. The pin positions and the straps are
read from the placed design, and the flow places the trunk's BUFx16f
buffers at equal steps of at most 70 um along each leg. Once the level is
routed globally, each trunk net along the row gets guides straight along
it, a via stack in each pin's tile and one M6 guide, so that detailed
routing lays the legs out as planned rather than round the row's crowded
tiles, where the global router sends them. Every partition
clock pin therefore sees the port buffer and seven trunk buffers over the
same wire length, and the inner partitions take their shorter distance
from the centre back on the leg from the midpoint. The trunk's nets carry
a non-default rule of twice the width and twice the spacing on M6 and M7,
which global routing keeps when it takes the other clock nets' rules off.
The top's clock nets route on M5 to M7, apart from the leaf nets (see
below).

.. table:: Trunk legs of the placed top, um

   ============================  ======  =====  ======
   Leg                           Length  Steps  Step
   ============================  ======  =====  ======
   port buffer to trunk row      58.9    1      58.9
   centre to pair midpoint       264.2   4      66.1
   midpoint to below each pin    95.2    2      47.6
   buffer to partition pin       4.4     1      4.4
   ============================  ======  =====  ======

The step is set by the clock-path transition limit of 70 ps at SS. The
last buffer stands below the pin, so that the long leg from the midpoint
ends at a buffer input rather than at the partition's 9.6 fF clock pin.

The top's sinks are grouped by areas of 105 x 70 um, clock gates apart
from registers, and each group gets a tap where the trunk passes nearest
to it, on the trunk's nets above the midpoints only, so that no tap loads
one partition's pin alone. A tap is a chain of BUFx4 delay buffers on the
trunk, then BUFx16f buffers to the group's centre, where the tree builder
grows the group's leaf tree. Each tap's first delay buffer on a trunk net
of one side is matched by a BUFx4 that drives nothing at the mirrored
place on the other side, so that both sides carry the same loads. Every
clock gate's output gets a tree of its own. A clock buffer or clock gate
whose loads see more than the clock-path limit less 10 ps at SS is sized
up (BUFx4, BUFx8, BUFx12f, BUFx16f; ICGx1 to ICGx5), and a BUFx16f that
still does gives the far half of its loads to a copy of itself at their
centre. The trunk's own buffers keep their size, so that both sides stay
alike. Rounds of measurement at
SS then add or take out delay buffers at each tap, about 25 ps each, until
the mean arrival of the tap's registers, behind their gates, is within
13 ps of the partitions' registers, or the rounds end. A tap that is late
with a single delay buffer moves up to the trunk net above it. Port
registers take the tap of their area like every other register, so that
they stay within 30 ps of the mean. The stream buffers are measured with
their own clock buffer and wire, and move up the tree or take delay
buffers until they lie within half a delay buffer of 5 ps ahead of the
top registers' mean.

The partitions' registers and banks lie between the shortest and the
longest clock-tree path of the partition's slow view (173.8 and 240.8 ps
at SS in the first pass). The taps are matched to the middle of that
range, so that the spread of the partition and the spread of the top's
leaf trees share the skew limit.

Global routing keeps the clock layer range, M5 to M7, only for clock
nets that reach no register or latch, and routes the leaf nets on M2 to M4
like signals. Placement estimates therefore give the top's clock wires the
resistance and capacitance of M3, the mean of the leaves' layers. Every
other clock net, the trunk's among them, gets a pi model and Elmore delays
of its own on a spanning tree of its pins, from M6 along the band and M5
up and down, as the router routes them, with a via stack from M1 to M6 at
each pin. The resistance is each layer's at its default width: the kit's
extraction rules hold one width a layer, so the trunk's double width earns
nothing at sign-off. After global routing, the router's estimate of the
layers that it used serves for every net (runs/top_clock_trunk.rst).

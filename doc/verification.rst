.. ==========================================================================
.. verification.rst : top-level testbench runs and their checks
.. ==========================================================================

=============================
Dongola-ROI verification plan
=============================

1 Testbench
===========

The top-level testbench ``dongola_roi_tb`` drives ``dongola_roi`` at its
ports and checks every output against the reference model, the package
``roi_model``. Both are written from the Dongola-ROI interface specification
and see nothing inside the design. The bench runs under Verilator
(``--binary --timing``), with ``clk`` at ``+period_ns`` (1.0 ns by default)
and ``pclk`` at 10 ns with an unrelated phase.

The timing generator sends rows of 256 beats whose pixels are a hash of a
row key and the column, so every expected pixel can be recomputed. It
samples ``row_hold`` at the end of each cycle and starts a row in the next
cycle only when the acceptance rules allow it, except where a run injects
a protocol error on purpose. The model takes the framing pins, ``row_hold``
as seen at the pin, the APB commits and both resets, decides which rows are
accepted, stored or dropped, counts the errors, numbers frames and rows,
applies the table activation rule and queues the expected packets of each
stream in order.

2 Checks
========

The checks below are made in every run, on every cycle after the first
reset has acted. Sections are those of the interface specification.

.. list-table:: Checks made in every run
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Rule
     - Section
   * - Beats
     - Every beat of every stream: header fields, data lanes, zero lanes
       above ``c1``, ``out_last`` on the last data beat only.
     - 5.1
   * - Packet order
     - Per stream in the order of row acceptance, then in rising ROI
       number.
     - 5.2
   * - Handshake
     - ``out_valid`` stays high and the beat stays stable until it is
       taken.
     - 5.2
   * - Lost and repeated beats
     - Every expected packet arrives once and nothing else arrives.
     - 5.2
   * - Stream progress
     - A stream that owes packets moves within 20,000 cycles of
       ``out_ready`` high.
     - 5.2
   * - Unknown values
     - ``out_valid``, ``out_last``, ``row_hold``, ``apb_pready`` and
       ``apb_pslverr``, in four-state simulators only.
     - 2
   * - Core reset
     - ``row_hold`` high and ``out_valid`` low at the end of a 16-cycle
       reset, and ``row_hold`` low at most 16 cycles after it when no
       commit is running.
     - 3.2, 7.2
   * - APB accesses
     - Read values, reserved bits, and ``apb_pslverr`` on read-only,
       unmapped and refused accesses.
     - 4.2, 6.1, 6.2
   * - Counters
     - All five read over APB once no counting event came for 100 cycles,
       and compared exactly.
     - 6.3
   * - Row decisions
     - Every row start that the generator meant as legal is accepted by the
       model, so the generator itself keeps the rules.
     - 3.2
   * - Packet spacing
     - Where a run arms it, the next line of a row on a stream with
       ``out_ready`` high starts in the cycle after the last beat of the
       previous line. Idle cycles between lines are free, so this checks
       the design, not the interface (section 5).
     - 5.2
   * - Watchdog
     - A run fails after 400,000 cycles, or after 60,000 cycles waiting for
       one step.
     - none

3 Runs
======

The runs are listed below with what each covers and the rules or review
findings that it checks. Findings are numbered as in the Dongola-ROI design
review. Each run ends by draining every stream with ``out_ready`` high and
comparing the counters.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - Covers
     - Rules and findings
   * - ``+test=workload``
     - Four 2,048-pixel ROIs at columns 3, 2051, 4099 and 6143 on streams 0
       to 3, rows back to back, ``out_ready`` high. Prints
       ``FIGURE pixels_per_cycle`` over a window of 16 lines. Then packet
       spacing on each stream in turn: four lines of a row in one
       partition with the stream alone, and six lines in one partition
       while the three other streams wait for its extractors on later rows.
       Then window edges after every bank is filled, and a core reset in
       the middle of a row (section 3.2).
     - 3.3, 5.2, 7.2, 9.2, finding 1.6
   * - ``+test=overlap``
     - Overlapping ROIs on one and on several streams, every pixel phase,
       one-pixel ROIs, column 8191, ROIs across one and two partition
       boundaries, 2,048-pixel ROIs, a width clipped at column 8191, the
       highest ROI number, a disabled ROI and one with ``row_last`` below
       ``row_first``. Sixteen ROIs, four streams on every partition, that
       keep the extractors busier than a row period allows, so that every
       stream receives beats from both extractors of every partition. Four
       streams from the first beats of partition 0, so that two wait while
       one extractor is held and the other becomes free.
     - 4.1, 5.1, 5.2, 8, findings 3.1, 3.2
   * - ``+test=stall``
     - One stream held until all eight banks are taken while the others go
       on, with ``row_hold`` rising and falling. The counterexamples of the
       Dongola-ROI protocol model: ROIs of columns 1,000 to 2,599 on
       streams 0, 1 and 2 with streams 0 and 1 stopped from the start,
       where stream 2 must deliver every stored line, ``row_hold`` must
       rise and the stopped lines must then arrive intact, and the same
       with 100-beat lines in partition 0 on the stopped streams. Each
       stream in turn stopped with nine lines of three ROIs pending.
     - 3.3, 5.2, finding 2.1, protocol model 6.1 and 6.2
   * - ``+test=frames``
     - ROIs that start late and end early, ten empty rows in a row, a frame
       start one cycle before row 0 with and without a commit in the
       previous frame, a frame start long before row 0 and one in the
       middle of a row.
     - 3.1, 3.3, 4.2, findings 1.1, 1.3, 2.3
   * - ``+test=throttle``
     - One ``out_ready`` drop at each beat position of a 257-beat and of a
       9-beat line, random ``out_ready``, stalls of 600 and 700 cycles,
       ready on alternate cycles, and stalls of 30 cycles in every 47 on
       2,048-pixel lines, so that a full skid stops at each of its entries.
     - 5.2, finding 1.2
   * - ``+test=errors``
     - Row starts while ``row_hold`` was high, 100 cycles after an accepted
       start, with a frame start and one cycle after another start. Early,
       missing and stray row ends. A row that starts and ends in one cycle
       followed at once by a start. Eight dropped rows in a row and eight
       early starts in a row.
     - 3.2, 6.3, findings 1.3, 1.4, 3.3
   * - ``+test=commits``
     - A commit during a frame, a frame start right after a commit, a
       second commit before the frame start, writes refused while busy, a
       frame start during a commit, a commit held while stored rows use the
       table that it replaces, and the register map. Every unmapped word
       below the table, the reserved word of every entry and words above
       the table, read while ``COMMIT.busy`` is 1 and again while it is 0.
     - 4.2, 6.1, 6.2, 8, findings 2.2, 2.3, 3.4
   * - ``+test=core_reset``
     - A 16-cycle core reset in the middle of a row and of a packet, a row
       start in the first cycle that ``row_hold`` allows, staging kept and
       counters cleared. A core reset at five points of a running commit,
       which must complete, and one while every bank is held.
     - 3.2, 7.1, 7.2
   * - ``+test=apb_reset``
     - A 4-cycle APB reset at each of 20 ``pclk`` cycles of a commit, from
       the access phase of the ``COMMIT`` write on, with traffic running.
       An APB access in the first ``pclk`` cycle after each release.
       Counters kept.
     - 7.1, 7.3, finding 3.5
   * - ``+test=both_resets``
     - Both resets together at their minimum lengths after random traffic,
       once with a commit running and once with a stream held, then normal
       operation.
     - 7.1, 7.2, 7.3
   * - ``+test=reuse``
     - Banks reused by rows with complementary data, spaced and back to
       back, and a one-pixel ROI at column 8191 read as soon as its row is
       stored. Window edges in reused banks: eight tables of 16 ROIs, each
       ROI from the first beat of one 16-beat group of one partition, at
       every group and every offset within a group, with start rows that
       put odd and even ROI numbers at every rank of the start-row order
       of both table copies. Each table is committed during the frame of
       the one before, so that rows of the old table follow the build of
       the new row 0 window list.
     - 3.3, 4.2, findings 1.4, 1.9
   * - ``+test=random +seed=1``
     - Random tables, commits, frame starts, row gaps, protocol errors and
       ``out_ready`` patterns, one core reset and one APB reset during a
       commit.
     - All of the above

3.1 Row 0 away from its frame start
-----------------------------------

The ``frames`` run ends with the case of finding 2.3, which
``+test=row_zero`` also runs alone. That selection is not one of the
sign-off bench's runs, which are limited to twelve, so the ``frames`` run
carries the case there. It adds about 12,500 cycles and 1.1 s to that run.

The case first fills every bank. Four full-width ROIs on the four streams
are active, and stream 0 is stopped until ``row_hold`` has been high for 300
cycles, so every beat of every bank holds a pixel of an earlier row with a
key of its own. Table A is then committed and activated by a frame start in
cycle F, and table B is staged before F and committed with a ``COMMIT``
write that completes after F. Row 0 starts in cycle F+500, F+1 or F+2 and
is followed by rows 1 and 2. A second frame start with three rows then uses
B. The two tables are listed below.

.. table:: Tables of the row 0 case

   ===  ======  ========  ============  ========  ============
   ROI  Stream  A rows    A columns     B rows    B columns
   ===  ======  ========  ============  ========  ============
   0    0       0 to 2    101 to 611    0 to 2    503 to 1002
   1    1       0 to 2    4000 to 4499  0 to 2    4000 to 4499
   2    2       0         6502 to 6901  1 to 2    6502 to 6901
   3    3       disabled                0 to 2    2101 to 3000
   4    3       1 to 2    2300 to 2599  disabled
   ===  ======  ========  ============  ========  ============

The row 0 window lists therefore hold beats of A alone in partitions 0 and
3, beats of B alone in partitions 0 and 1, and common beats in partitions
0, 1 and 2. In the late case the ``COMMIT`` write lands at F+27 and
``COMMIT.busy`` reads 0 at F+117, so the partitions hold B's row 0 list
when row 0 starts, and row 0 must still be written with A's list and sent
as A's lines. A beat of A that is not written returns a pixel of the
earlier row, and a line of B on row 0 is an unexpected packet. In the two
early cases the commit runs while row 0 is written and before row 1 starts.
The run fails on its own stimulus when row 0 misses its cycle, when the
``COMMIT`` write does not come after F, or when the late case's commit has
not finished before row 0.

A row writer that goes on copying the row 0 mask into the next-row mask
from a frame start until the next row start or next-row update
(``tests/cases/row_zero_next_frame_mask.patch``) passes all twelve runs
without this case, and fails the case on the first data beat of row 0 in
partition 3 (ROI 2 on stream 2).
``make bench-row-zero`` runs the case alone on the RTL and
``make bench-row-zero-fails`` runs it on a patched copy, where it must fail
on a data beat of row 0.

3.2 Window edges in the workload run
------------------------------------

The sign-off check of the ``roi_quarter`` partition drives it through the
whole design with the ``workload`` run alone, so that run also carries the
partition's write and read paths. It adds about 24,500 cycles, about 2 s
of the run's 4.2 s.

First every bank of every partition is filled by rows of full-width ROIs,
with stream 0 stopped until ``row_hold`` has been high for 300 cycles, so
all eight banks are written and read, and every beat holds a pixel of a
row with a key of its own. A window that misses a beat then returns a
wrong pixel. Four sweep frames follow, each with a table of its own:

- Rounds 0 to 2: ROI ``i`` alone on row ``i`` runs from 16-beat group
  ``i`` of partition ``r`` to group ``i - 1`` of partition ``r + 1`` (ROI 0
  ends in group 15 of partition ``r``), so each row has one first edge and
  one last edge, at every group. Round 0 starts and ends every window on a
  group edge, rounds 1 and 2 at every beat offset within a group and every
  pixel lane.
- Round 3: sixteen windows that start and end inside single groups, at
  different offsets, on rows 0 to 3.

Row 0 of each sweep frame starts 2 to 137 cycles after its frame start, so
its window list reaches the writer only through the copy of the row 0 mask
into the next-row mask, and the frame before ends on an empty list.

The run ends with a 16-cycle core reset in the middle of a row, after
which the same table is committed again. Its row 0 list has four ranges in
partition 0 that reach the partition in consecutive cycles, so a row 0
mask that takes only the last range of such a burst shows on row 0.

Some changes of the partition cannot change any output of
``dongola_roi``, and the bench does not look for them:

- Extra beats written outside every window of a row, whatever adds them
  to a mask: the top reads a row only inside its ROIs' spans, which the
  row writes itself, and no bank is read while a row is written into it.
- Data in a lane whose ``rd_mask`` bit is 0, or while ``rd_valid`` is 0:
  the crossbar keeps only valid, masked-in lanes.
- A register of the partition that keeps its value through a core reset,
  or the whole partition out of reset: the core reset lasts at least 16
  cycles with every command input low, which empties the read pipeline;
  after it the tables are empty, so no row is stored before a commit
  rebuilds the row 0 mask and a frame start copies it into the next-row
  mask, and a row start restarts the beat counter.
- A writer whose beat counter runs on outside a row: the current mask is
  empty there, so nothing is written.

3.3 Partition bench
-------------------

``tb/roi_quarter_ports_tb.sv`` drives one ``roi_quarter`` at its own ports,
against a model of the partition interface (Dongola-ROI interface
specification, section 9). It fills all eight banks, writes rows whose
window ranges sit at the ends of the slice and at 16-beat group edges,
then forty rows of random window lists, resets the partition in the middle
of a row, and reads every bank back in full after each phase. Each cycle
it checks the read data, mask and tag six cycles after their command,
zeros while ``rd_valid`` is 0, that commands during a reset never come
out, and that a reset empties every mask. The ``keep`` runs also check
that a beat whose mask bit is 0 keeps what the bank held. The top-level
bench cannot see these, because the top reads only beats inside windows.

It is the partition's own bench in sign-off (``+test=ports`` and
``+test=keep`` with two seeds), so it gives the partition's coverage,
mutants, gate-level runs and, from its first run, the activity for the
partition's power. A release counts only a design's own bench. With the
top-level bench in that place, a release run of the partition caught 23 of
the 30 drawn mutants against a bar of 26 (the workload run alone), and a
run of the mutants check with all twelve runs of that bench caught 24. The
six left wrote bank beats outside every window or kept a lane outside
``rd_mask``, which the top never sends. The top-level bench still tests each partition
where it stands, in the top's sign-off. ``make bench-quarter`` runs it alone, and
``make bench-quarter-fails`` shows that a writer whose window end takes in
the whole 16-beat group of ``win_last`` fails the ``keep`` runs.

3.4 Counter crossing bench
--------------------------

``tests/unit/table_crossing_tb.sv`` drives ``table_crossing`` alone, with
``clk`` at 1 ns and ``pclk`` at 10.0173 ns from a random phase, so that
``pclk`` edges fall at every offset from the ``clk`` edges. It stands for
the core's five counters, which count in bursts of 1 to 300 steps and are
cleared one or two ``clk`` edges after the core reset falls, and makes 1,000
core resets of 16 to 56 cycles that fall at any time within a cycle. In
this bench alone, ``tests/unit/sync_2ff_paths.sv`` replaces the
synchroniser. It delays every change of every bit by its own random
0 to 1,000 ps, the bound of the functional constraints, and gives the first
flop a random value when a bit arrives within 5 ps of its edge.

Every ``pclk`` cycle, each counter read from ``counters_p`` must be a value
that the counter held within the last four ``pclk`` cycles (with 2 ns of
margin), must never step back, and must read 0 after each core reset and
count on from there. ``make unit-crossing`` runs it (seed 1). ``make
unit-crossing-fails`` runs it on a copy whose Gray register is cleared with
the core reset in one step and that has no core reset flag: seed 1 gives
181 reads of values never held, such as ``ERRHOLD`` read as 131 after it
was cleared. The bench does not test the flag's lead beyond the bound: a
copy that clears the Gray words one cycle after the flag, rather than two,
passes, since it fails only when flag and word arrive at the same instant.

4 Running
=========

The bench is built from every file in ``rtl/``, ``sim/fakeram_256x128.sv``,
the kit's sequential cell model, ``model/roi_model.sv`` and
``tb/dongola_roi_tb.sv``, with ``rtl/roi_pkg.sv`` first:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module dongola_roi_tb <files> -o tb
   obj_dir/tb +test=workload +period_ns=1

A run passes when its last line is ``BENCH PASS``. A failing run prints
each error with its cycle, stream, expected and actual beat, and ends with
``BENCH FAIL``. Every run prints ``FIGURE cycles``, and the workload also
prints ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` around its
measuring window.

5 Limits
========

Where the interface specification leaves the outcome open, the bench
avoids the case or makes every outcome look the same. A frame start during
a commit is issued only in the first 10 cycles after the ``COMMIT`` write,
and only when no earlier pending table waits. Which table it activates is
free, so the model requires every row stored in its frame to have the same
lines under the old and the new table, and a run that needs the new table
starts another frame after the ``COMMIT.busy`` read of 0. The bench issues
no other frame start before that read, none while a commit cut by an APB
reset may or may not have completed, and no row end inside a row already
dropped for an early end.

Idle cycles between the lines of a stream are free in the interface
specification. The packet spacing check requires none where it is armed,
which is only in the workload run, on lines of 250 to 680 pixels of one row
that start in one partition, with ``out_ready`` held high and the table
keeping every other stream off that row. The design leaves no idle cycle
there, so a change that adds one fails the run without breaking a rule of
the interface.

The rule that a 2,048-pixel line with ``out_ready`` held high takes 257
consecutive cycles is measured and printed at the end of each run but not
enforced, because the conflict table of the interface specification lets a
bank conflict cost a cycle. Verilator is a two-state simulator, so the
checks for unknown values only act in a four-state simulation. Nothing
inside the design is observed, so bank allocation, extractor arbitration
and the time at which a row counts as stored are checked only through the
streams.

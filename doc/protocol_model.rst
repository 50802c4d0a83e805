.. ==========================================================================
.. protocol_model.rst : Murphi models of bank ownership and segment issue
.. ==========================================================================

============================
Dongola-ROI protocol models
============================

1 Models
========

The row-bank ownership and the segment order of Dongola-ROI are checked by
two Murphi models with the explicit-state checker rumur, apart from the RTL
of the scheduler, the segment issue unit and the crossbar. The
message model ``model/murphi/banks.m`` covers the life of a row bank and the
order of each stream's lines. The cycle model
``model/murphi/issue_pipeline.m`` covers the segment issue pipeline of the
Dongola-ROI block specification, section 7, one clock edge per rule. Both
are built at the smallest size at which requests collide.

The sizes and results are listed below. The state counts and run times come
from ``make model`` on four threads of an AMD EPYC host.

.. table:: Model sizes and results

   ==================  ============================================  ===========  ========  ======
   Model               Size                                          States       Run time  Result
   ==================  ============================================  ===========  ========  ======
   banks.m             2 partitions, 3 banks, 3 streams,             13,003,252   169 s     pass
                       2 extractors per partition, 3 places
   issue_pipeline.m    2 partitions, 2 banks, 3 streams,             2,428,998    60 s      pass
                       2 extractors per partition, 2 beats per
                       partition, lines of 1 to 3 beats
   ==================  ============================================  ===========  ========  ======

``make model`` took 3 min 59 s of wall time in all, compiling included.

2 Running the models
====================

The models run outside CI. ``make model`` generates each verifier with
``rumur --threads 4 --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it for at most 300 s. It fails when
rumur, the compiler, ``patch`` or ``timeout`` is missing, when a verifier
cannot be built, when a run reports an error and when a run reaches the time
limit. ``make model-faults`` applies each bad variant in
``tests/cases/murphi/`` to a copy of its model and fails unless the verifier
stops with the error named in the variant's ``expect`` line. The outputs go
to ``build/model/``. rumur is the Debian package of that name.

Both targets were seen to fail. ``make model`` failed with rumur removed
from the search path and with a limit of 5 s. ``make model-faults`` failed
on a variant whose expected error was wrong and on a variant that changes
only a comment.

3 Row-bank model
================

3.1 Coverage
------------

The model follows the Dongola-ROI block specification, sections 6.4, 6.5
and 7. Its rules are the events below. A message that arrives in a state
that does not expect it stops the checker with an error.

.. table:: Events of the row-bank model

   ==============================  ==================================================================
   Event                           Effect
   ==============================  ==================================================================
   row start accepted              claims the lowest free bank (writing), or no bank for an empty ROI set
   row start dropped               while ``row_hold`` is high or inside a row, leaves every bank alone
   row end                         the bank becomes stored and joins the order list
   row dropped                     early or missing end, the bank is freed at once
   stray row end                   ignored
   task handed over                the stream's oldest stored row not yet passed, ROIs in rising number
   slot issued                     takes, keeps or frees extractors, admission at the header slot
   slot landed                     capture of the read, done report of the last slot, landing of the beat
   link stops for good             ``out_ready`` stays low from then on, for at most two streams
   bank released                   stored, passed by every stream and no task outstanding
   ==============================  ==================================================================

Every task has two slots. A task of one partition reads and emits in it
twice. A task of both partitions reads the last beat of the west partition
in its header slot and splits its data slot across the two, so it holds a
west extractor while it needs an east one. The extractor of a task's last
read stays with the stream's next task when that task starts in the same
partition and is already admitted, as the segment issue RTL does. The ROI
table has ROIs 0, 1 and 2 of streams 0, 1 and 2, and ROI 3 as the second ROI
of stream 0. ROIs 0 and 1 span both partitions and ROIs 2 and 3 lie in the
west one, so that stream 0 turns west inside a row. A row carries no ROI,
every ROI, or ROIs 1 and 2 only.

The checks are listed below.

.. table:: Checks of the row-bank model

   ================================================  ===================================================
   Check                                             Form
   ================================================  ===================================================
   no bank is written and read at once               invariant on every task and beat in flight
   no free bank is read                              invariant on every task and beat in flight
   no bank is freed before every line has left       assertion at release, against a reference count
   lines leave in row order and ROI order            assertion on each header, against a reference count
   at most two owners per partition                  invariant
   reserved places cover every beat                  invariant
   no deadlock, and a stopped link blocks only       drain check (section 3.2)
   its own stream
   unexpected messages                               assertions in every receiving rule
   ================================================  ===================================================

3.2 Drain check
---------------

A rule may start a drain in any state. From then on no row starts and every
rule makes progress, so every run ends in a state in which only the rule
``drained`` can be enabled. That rule is enabled only when every stream with
a running link is empty and every bank is free or still needed by a stream
whose link has stopped. A run that ends anywhere else leaves a state without
an enabled rule, which rumur's deadlock check (``stuck``) reports. The check
therefore shows that from every reachable state the running streams can
deliver every line of every stored row whatever the stopped streams do, and
that every bank not held for a stopped stream returns to the pool. rumur's
own liveness properties were tried first, on a version of 4.9 million
states, and did not finish within 5 minutes.

3.3 What the model leaves out
-----------------------------

The first version had every table of four ROIs in any of three spans, rows
of any of 16 ROI sets, three-slot split tasks, several slots in flight per
stream and an ``out_ready`` input. It passed 83 million states without
finishing in 10 minutes. It was cut to the table, row sets and two-slot
tasks of section 3.1, and it leaves out the following:

- frames, frame starts, commits and the window lists, and with them the
  ``row_hold`` reasons other than a full bank pool;
- the timing of rows, so the gap rule is a row start during a row, and a row
  counts as stored at its end (``STORE_DELAY`` is derived in the Dongola-ROI
  block specification, section 5);
- lines longer than one data beat, and stream places other than 3 (272 in
  the design);
- more than one slot in flight per stream, since a slot lands before its
  stream issues the next;
- the pause, because a running link takes each beat as it lands, so a
  stream buffer holds data only while its link is stopped (the pause is in
  the cycle model);
- a stopped link that starts again, since a later start only adds
  behaviour that the drain check already allows;
- lines in the east partition alone;
- bank arbitration inside a cycle (in the cycle model);
- resets.

Handovers, pointer moves and releases happen at once, because their delay in
the scheduler changes no outcome that the model checks.

4 Issue pipeline model
======================

4.1 Coverage
------------

In every clock rule, each stream with a task either issues its next slot or
stalls. It issues when it is not paused, when it owns or can take an
extractor in every partition that the slot uses, and when no stream of
higher priority reads the same bank in the same partition in that cycle.
At most one stream takes a new extractor in a partition in a cycle, so a
stream that needs one waits when a stream of higher priority has taken one
there in that cycle. The priority rotates every cycle. Each extractor keeps its held beat and
the stream and source beat that it came from, and each command's beat and
the stream's slot kind land one register later. Tasks arrive between clock
edges, so a stream can start a new task in the cycle after its last slot.
The pause of each stream is a free input in every cycle.

The line shapes are a one-beat line that starts on the last beat of the west
partition (split in its only data slot), a three-beat line that splits its
second data slot, and a two-beat line in the east partition. Each line reads
either bank.

The checks are listed below.

.. table:: Checks of the issue pipeline model

   ==============================================  ===============================================
   Check                                           Error
   ==============================================  ===============================================
   no two extractors read one bank in a cycle      two extractors read one bank in one cycle
   one new extractor per partition and cycle       two extractors taken in one partition in one cycle
   one command per extractor per cycle             two commands on one extractor in one cycle
   held beat belongs to the owning stream          held beat belongs to another stream or beat
   and is the slot's beat
   beats land in slot order                        beat lands out of order
   both halves of a split beat land together       halves of a split beat land apart
   no gap inside a line other than stalls          gap inside a line without a stall
   header slot lands without data                  header slot lands with data
   ownership tables agree                          invariants on owners and tasks
   no deadlock                                     a drained cycle in which no busy stream issues
   ==============================================  ===============================================

4.2 What the model leaves out
-----------------------------

The latency from issue to landing is one register instead of
``LAND_LATENCY``, because every command has the same latency and the order
and grouping of landings do not depend on its length. The model also leaves
out pixel data, lanes and phases (beats are named by source beat), the
admission rule, an extractor kept for the next task, the done reports and
row writes, lines outside the three shapes, and partitions of more than two
beats.

5 Bad variants
==============

Each bad variant below is kept as a patch in ``tests/cases/murphi/`` and
fails in ``make model-faults`` with the error shown. The traces are the
shortest that rumur found.

.. table:: Bad variants

   ============================  ===================================================  ===========================================
   Variant                       Change                                               Error
   ============================  ===================================================  ===========================================
   banks_no_admission            a slot waits for one place, no task admission        deadlock
   banks_keep_extractors         extractors kept while the stream has a next task     deadlock
   banks_keep_unadmitted         extractor kept for a next task without room          deadlock
   banks_report_before_capture   done report at issue of the last slot                invariant "no free bank is read" failed
   banks_release_before_pass     bank freed at task count zero alone                  bank freed while a stream has still to read it
   banks_order_by_bank           streams walk stored rows by bank number              line out of row and ROI order
   banks_drop_keeps_bank         a row dropped for a bad end keeps its bank           deadlock
   issue_no_bank_arbitration     no bank arbitration in a partition                   two extractors read one bank in one cycle
   issue_release_at_last_read    extractor freed at its last read                     emit without a held beat
   issue_reuse_in_cycle          extractor freed and taken again in one cycle         two commands on one extractor in one cycle
   issue_two_takes               two streams take extractors of one partition         two extractors taken in one partition in one cycle
                                 in one cycle
   issue_east_half_late          east half of a split beat one register late          halves of a split beat land apart
   ============================  ===================================================  ===========================================

6 Findings
==========

The specification as written passes both models. One counterexample was
found against the plan as first written and one against a reading of the
specification, and each is to become a testbench test.

6.1 Slot-by-slot room instead of task admission
-----------------------------------------------

The plan paused a stream only when its buffer and the beats in flight would
exceed the buffer, one place at a time. The model then deadlocks
(``banks_no_admission``):

1. Two rows with every ROI are stored.
2. The links of streams 0 and 1 stop.
3. Stream 0 sends its two-beat line of ROI 0 into its places, then issues
   the header slot of ROI 3 into its last place and takes a west extractor.
   Stream 1 does the same with its lines of ROI 1 in the two rows.
4. Both west extractors are now held by streams that cannot issue their
   next slot. Stream 2, whose link runs, cannot issue the header slot of
   ROI 2, and neither row is ever freed.

With the admission rule of the Dongola-ROI block specification, section 7.3,
a task starts only with room for all its beats, so a stopped stream
finishes its started task and holds no extractor.

Testbench test: three streams, each with one ROI of columns 1,000 to 2,599,
which crosses the boundary of quarters 0 and 1 and has 200 data beats. Each
line takes 201 of a stream's 272 places, so under the first rule a second
line would stop in quarter 0 after about 70 beats. ``out_ready`` of streams 0
and 1 is held low from the start while rows arrive back to back. Stream 2
must deliver every line of every stored row, and the test then checks that
``row_hold`` rises and that streams 0 and 1 deliver their lines intact once
``out_ready`` rises again.

6.2 Extractors kept between tasks
---------------------------------

Section 7.2 of the block specification says that a stream keeps an
extractor until its last command there. If this is read per stream rather
than per task, a stream keeps its extractors while it waits for room for its
next task, and the model deadlocks (``banks_keep_extractors``). Two rows with
every ROI are stored and the links of streams 0 and 2 stop. Stream 0
finishes its line of ROI 0 and keeps both of its extractors, because the
line of ROI 3 waits for room. Stream 2 finishes its west line of the first
row and keeps its west extractor for the line of the second row. Stream 1
cannot take a west extractor.

The segment issue RTL keeps the extractor of a task's last read for the
next task only when that task starts in the same partition and is already
admitted. The model passes with that rule. Without the admission term it
deadlocks in the same way (``banks_keep_unadmitted``): streams 0 and 2 each
keep their west extractor for a next line that has no room, and stream 1
waits forever. The test of section 6.1 covers both cases when the ROIs of
the stopped streams are replaced by lines of 100 data beats in quarter 0,
so that the third line of a stopped stream has no room.

6.3 Further tests from the variants
-----------------------------------

The other variants give these testbench tests:

- Report before capture: a row with lines for two streams only, one beat
  each, and an assertion that a bank is freed only when no read of it lies
  between the issue register and the capture register.
- Release before pass: stream 0 stopped before it takes the lines of a row
  that streams 1 and 2 finish. The bank must stay claimed, and stream 0's
  lines must arrive intact after ``out_ready`` rises.
- Order by bank: rows with lines for streams 1 and 2 only, alternating with
  rows for every stream, throttled so that a freed low bank is claimed by a
  newer row while an older row waits in a higher bank. Headers on each
  stream must show rising row numbers.
- Dropped row: eight rows dropped for an early end and then a legal row,
  which must be accepted.
- Bank arbitration: two streams whose lines start in one bank of one
  quarter in the same cycle, with an assertion on two reads of one bank in
  one cycle.
- Release at last read, and reuse in one cycle: a one-beat line that starts
  on the last beat of quarter 0 at a phase above zero (for example columns
  2,045 to 2,052) on one stream, and the same line on another stream paused
  for one cycle, so that its header slot comes in the cycle of the first
  stream's split slot.
- East half late: every line that crosses a quarter boundary at a phase
  above zero, checked pixel by pixel.

7 Rules decided by the models
=============================

The models needed the rules below, which the specification does not state.
They are written so that they can be taken into it.

1. A stream passes a row when it takes its last task of the row, and at
   once when the row has no line for it. It does not wait for its tasks to
   finish.
2. A bank is freed when it is stored, every stream has passed it and its
   count of outstanding tasks is zero. The count falls with the done report
   of a task's last slot, which must come after the capture of that slot's
   read.
3. Stored rows are served in the order of the order list, never by bank
   number, because the lowest free bank is claimed and a newer row can sit
   in a lower bank.
4. A row start dropped for ``row_hold`` or the gap rule changes neither the
   bank pool nor the row being written. An accepted row with no active ROI
   claims no bank but is a row for the gap rule.
5. A row dropped for a bad end has made no task, and its bank is freed in
   the cycle of the drop.
6. A stream takes an extractor at a task's first command in a partition and
   frees it at that task's last command there. Only the extractor of the
   task's last read may stay with the stream, and only when the next task
   starts in that partition and has been admitted.
7. The first command of a task in a partition is always a read (the header
   slot, or the east command of a split slot), so an extractor holds the
   owning stream's beat before that stream's first emit on it.
8. The places of a task are reserved when its header slot issues and each
   is returned when its beat leaves on the link. A stream with a stopped
   link is not paused, so it issues the rest of a started task.
9. A stream loses a bank only to a stream of higher priority that issues in
   the same cycle. A stream that is itself stalled blocks no one.
10. A slot issues all of its commands in one cycle or none. A stall in
    either partition of a split slot stalls both halves.
11. An extractor takes one command per cycle. One freed in cycle ``t`` can
    be taken by another stream from cycle ``t+1``. A stream takes the
    lowest-numbered free extractor and owns at most one per partition. At
    most one stream takes a new extractor in a partition in one cycle, and
    a second taker waits a cycle. The issue pipeline model holds this rule.
    The row-bank model issues one stream's slot per rule, so two takes
    never meet in it.
12. The east command of a split slot reads and emits, and its lanes come
    only from the beat that it reads. With phase 0 it still emits, with an
    all-zero lane mask, so the crossbar always merges two halves.
13. The header slot reads without an emit, and no extractor beat lands with
    it.
14. A pause stops new slots in the cycle in which it is seen. Slots already
    issued land.
15. Every command, in every partition, has the same latency from issue to
    landing.

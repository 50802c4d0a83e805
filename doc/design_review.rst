.. ==========================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ==========================================================================

=========================
Dongola-ROI design review
=========================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below has a failing case. Section 2 holds the findings against
the first plan, section 3 the cases of a second reading of the plan, and
section 4 the findings against the changes that the implementation made to
the plan, section 5 those against the closure plan, section 6 those
against the closure changes, section 7 those against the ninth pass's flow
changes, section 8 those against the eleventh pass's ECO changes and
section 9 those against the twelfth pass's trunk and ECO changes. The tests named are runs of the top-level
testbench (Dongola-ROI verification plan) and checks of the flow, and their status is
given in the run records.

2 Findings against the first plan
=================================

The first review gave the ten findings below.

.. list-table:: Findings against the first plan
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - Row 0 starts one cycle after the frame start and is written with the
       mask of the previous frame's next row, or of the old table after a
       commit.
     - serious
     - The row 0 mask is built when a commit crosses. A frame start copies it
       into the next-row mask of every partition. ``row_hold`` stays high
       until both masks are valid.
     - bench run ``frames``; Murphi model of the bank protocol
   * - 1.2
     - One low cycle of ``out_ready`` sends a landing into the single-port
       stream buffer, and the stream then idles for a whole segment.
     - serious
     - 16-beat flop skid in front of the buffer. The buffer is used only when
       the skid is full, and the stream pauses while the buffer drains.
     - bench run ``throttle``
   * - 1.3
     - Rows without an active ROI claim banks that no segment ever frees, and
       ``row_hold`` stays high for good.
     - serious
     - A row with an empty ROI set claims no bank. A dropped row frees its
       bank at once.
     - bench runs ``frames`` and ``errors``; Murphi model
   * - 1.4
     - A short row and the next row start race the bank state, and the first
       read of a row meets its last write.
     - moderate
     - Row starts within 256 cycles of the previous accepted start are
       dropped. A row is stored 4 cycles after its registered end, two more
       than the write pipeline needs.
     - bench runs ``errors`` and ``reuse``
   * - 1.5
     - Registered ``scan_en`` and ``test_mode`` ports put test controls on
       the chains and shift each partition one edge late.
     - moderate
     - Clock, ``scan_en``, ``test_mode`` and scan ports are not registered.
       Each ``scan_out`` of a partition leaves through a lockup latch.
     - scan shift simulation of the assembled netlist
   * - 1.6
     - The sustained workload's figure depends on where its ROIs lie.
     - moderate
     - Start columns 3, 2051, 4099 and 6143 are fixed, with 256, 257, 258
       and 257 reads per row in the partitions.
     - bench run ``workload``, ``FIGURE pixels_per_cycle``
   * - 1.7
     - A parallel copy of the ROI table from the west edge does not fit the
       south band.
     - serious
     - The APB register file and its staging table sit at the centre, so
       only the APB bus crosses the band. The band is 40 um.
     - global route of the top, congestion map in the run record
   * - 1.8
     - The static IR drop split leaves the top too small a share.
     - serious
     - 0.5% inside each partition and 2.5% in the top, with each bump
       modelled as source points under its pad.
     - ``ir`` check at both levels
   * - 1.9
     - The kit's memory model ORs writes, so a reused bank returns the OR of
       two rows in the project's own simulations.
     - serious
     - The project's own overwrite model, named as the macro's model at both
       levels.
     - bench run ``reuse`` (complementary data)
   * - 1.10
     - 550 ps of clock insertion plus derate and the clock port driver reach
       the 600 ps limit.
     - moderate
     - 230 ps to the partition clock pin and 280 ps inside, 510 ps nominal,
       reported with derates and driver.
     - latency and skew report per partition instance and bank group

3 Cases from a second reading
=============================

A second reading of the plan raised the four cases below.

.. list-table:: Cases from a second reading
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.1
     - Streams 0, 1 and 2 each have an ROI on columns 0 to 2047, and the
       link holds streams 0 and 1. Their paused segments keep both
       extractors of partition 0, so stream 2 stops too.
     - serious
     - A task starts only when its stream's packetizer has room for the
       whole line, and the pause applies only while the link takes beats.
       A started task therefore always completes, and a stopped stream holds
       no extractor.
     - bench run ``stall``; Murphi model with three streams
   * - 2.2
     - An asynchronous commit raises ``row_hold`` in the cycle after the
       timing generator saw it low, and the legal row that follows is
       dropped.
     - serious
     - A row start is judged against ``row_hold`` one cycle before it. The
       commit raises ``row_hold`` and waits two cycles before it touches the
       pending table or the row 0 mask.
     - bench run ``commits``
   * - 2.3
     - Row 0 starts long after its frame start, and a commit in between
       loads a new row 0 mask, so row 0 is stored with the new table's mask
       while its tasks come from the old one.
     - serious
     - At a frame start every partition copies its row 0 mask into its
       next-row mask. A commit writes only the row 0 mask, which belongs to
       the pending table.
     - bench run ``row_zero`` (also at the end of ``frames``): row 0 at
       F+500, F+1 and F+2 with a commit landing after F; a writer that keeps
       copying the row 0 mask fails it and passes every other run
   * - 2.4
     - Port delays have no stated clock reference, so the 510 ps insertion
       decides whether neighbours close.
     - moderate
     - Port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival``), and the interface specification states that
       phase per corner for integration.
     - the ``sdc`` and ``clocks`` checks; the phase of both levels per
       corner stands in the interface specification, section 10, and in
       the integration notes, section 4.2, from the hand-off reports of the
       top's fifth pass, and the hand-off constraints name the reference
       pins

4 Findings against the implementation's changes
===============================================

The changes that the implementation made to the plan were reviewed in the
same way, and gave the findings below.

.. list-table:: Findings against the implementation's changes
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - With a segment sequencer in each partition, a bank conflict delays
       the first segment of a line in one partition while the next segment
       starts on time in the neighbour, so the line's beats interleave at
       the crossbar and a reorder store of a whole segment is needed.
     - serious
     - The sequencers sit in the top's segment issue unit, which sends one
       command per extractor per cycle. Every beat's landing cycle is then
       known, and the halves of a boundary beat land together.
     - bench run ``overlap``; Murphi model of the issue pipeline
   * - 3.2
     - An ROI wider than the 272 places of its stream cannot be admitted
       whole, so fix 2.1 cannot hold.
     - moderate
     - The ROI width field is 11 bits, so a line is at most 2,048 pixels
       (257 beats with its header).
     - bench run ``overlap`` (2,048-pixel ROIs)
   * - 3.3
     - A dropped row start is followed one cycle later by a legal one, whose
       next-row mask was built for the previous row number.
     - moderate
     - A row start within two cycles after any other row start is dropped.
     - bench run ``errors``
   * - 3.4
     - A commit rewrites the table while stored rows of the old table still
       wait for their tasks, which then read the new table.
     - serious
     - Two table copies. A commit waits until no row that is written or
       stored refers to the copy that it replaces.
     - bench run ``commits``
   * - 3.5
     - An APB reset clears the staging table in the cycle in which the core
       copies it, so the pending table mixes two tables.
     - moderate
     - The core keeps the copy only if the synchronised request is still
       high after the copy and the sort. Otherwise it discards it.
     - bench run ``apb_reset``

5 Findings against the closure plan
===================================

After the first routed pass of both levels, the plan gained a closure
section (architecture plan, section 13). Its review gave the five findings
below, of which the first was a misreading of the port budgets and the
other four changed the closure plan.

.. list-table:: Findings against the closure plan
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5.1
     - Counted from the ``clk`` pin, a stream output register clocked at
       520 ps keeps 1000 - 450 - 30 = 520 ps for its clock-to-output and
       misses by about 85 ps, and ``row_hold`` by about 185 ps, so early
       clock taps for the port registers look necessary.
     - none
     - Port delays count from the mean register arrival at each corner
       (interface specification, clock phase), so the trunk's insertion
       moves the phase that a neighbour balances to and spends no budget.
       Port registers take ordinary taps, since early taps would break the
       30 ps rule between port registers and the mean.
     - sign-off port budgets and port skew at both levels; the phase per
       corner in the integration notes and the hand-off constraints
   * - 5.2
     - The banks' clock pins are sinks of the core clock. A 40 ps bank lead
       on top of 80 ps of register skew gives 120 ps against the 100 ps
       limit, and a lead built from fewer buffer stages also shrinks at FF,
       where hold is checked.
     - moderate
     - The lead plus the registers' spread stays at or under 100 ps flat at
       every corner, which leaves a lead of about 20 to 30 ps. The rest of
       the banks' hold is closed by the delay cells of most delay per area,
       next to the registers that feed the banks. The partition sets a lead
       of 30 ps at SS against its registers' mean arrival and closes the
       rest with ``HB4xp67`` cells.
     - clock latency and skew report per partition instance and bank group
       at SS and FF, with the lead shown (routed partition, second closure:
       lead 23 to 52 ps at SS and 9 to 26 ps at FF, spread with the banks
       67.6 and 41.9 ps); the partition's sign-off
   * - 5.3
     - Leaves sized to 60 ps at TT reach about 80 ps at SS and keep no
       margin at TT, which is how five clock pins of the partition reached
       133.6 ps. Trunk buffers, clock-gate feeds and the partitions' clock
       pins had no slew target at all.
     - moderate
     - One clock-path transition limit in the constraints, 70 ps, to which
       every clock net of both levels is built at SS. The trunk's buffer
       spacing follows from it.
     - the project's clock slew report on every clock-tree pin at every
       corner and mode; sign-off's clock slew at TT
   * - 5.4
     - If the read select were loaded from the request pins, copies beside
       the banks would pull port registers 130 um away from their pins.
     - none
     - The read select is ``bank_returning``, two stages after the request
       port register, so its copies are internal and no port register
       moves. It is held one-hot, one register per bank and extractor, each
       loaded in the cycle of the register that it replaces.
     - the partition's port budgets and setup at SS after the change
   * - 5.5
     - About 1,100 ``pclk`` registers on a chain of their own, against about
       5,200 ``clk`` registers on each of seven chains, fail the single 10%
       chain balance, and the longest chain grows by about 11%.
     - moderate
     - Seven ``clk`` chains within 10% of each other and one shorter
       ``pclk`` chain. Shift time follows the longest chain.
     - ``make check-floorplan-dongola_roi`` with the new target, seen to
       fail on an unbalanced ``clk`` chain by ``make
       check-scan-top-fails``; the scan flush through every chain

6 Findings against the closure changes
======================================

Three changes of the closure were reviewed like the plan: the designed top
clock trunk, the scan chains split by clock and the partition's duplicated
read select. The review read the flow scripts, constraints, RTL and trial
records, and measured a few figures on the trial databases. It gave the
findings below. The last three were suspicions that the measurements did
not bear out.

.. list-table:: Findings against the closure changes
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 6.1
     - The partition built with the bank lead has clock-tree paths of 179.3
       to 260.4 ps at SS (first pass 173.8 to 240.8 ps). With the trunk's
       partition pins at 268.7 to 281.4 ps at global routing, the partition
       sinks alone span 93.8 ps and the flat skew reaches about 128 ps with
       the top's registers. Taps matched to the middle of the partition's
       shortest and longest path also put the port registers about 20 ps
       ahead of the partition's register mean.
     - serious
     - A flat skew budget by term: partition pin spread 10 ps, bank lead
       20 ps, partition register spread 40 ps, top register spread 55 ps.
       Taps are matched to the partition's register mean, the phase of the
       interface specification, and matched again on the router's estimate.
     - ``make report-clocks`` at SS, TT and FF on the first routed top with
       the trunk and the new partition views, each term reported
   * - 6.2
     - The bank clock feed buffer of the partition's new tree and its output
       net carry one name. Yosys rejects the written netlist, so sign-off's
       rtl, equiv and gatesim stop with an error, and the extracted
       parasitics of the eight feed nets are read as pins of the buffer
       (STA-1652), which leaves the bank clocks partly annotated and their
       hold looking better than it is.
     - serious
     - The net gets a name of its own. A check after the tree stage faults
       a net that shares an instance's name.
     - partition sign-off (rtl, equiv, gatesim, parasitics) on the rebuilt
       partition; no STA-1652 in the stage logs
   * - 6.3
     - The 16 one-hot read-select copies are placed together at the middle
       of the bank row, beside their common source, and synthesis merges the
       per-bank AND slices into AO22 and OR3 trees. Each copy still drives
       128 loads across the row: setup -32.2 ps at global routing, and 444 ps
       of slew at SS on the select's buffer tree after routing.
     - serious
     - Keep a per-bank (or per-pair) select-and-gate hierarchy that synthesis
       cannot merge, placed in the pair's pin channel, with the copies split
       per 32-bit slice.
     - partition sign-off slack and electrical; a placement check that faults
       a copy whose net spans more than about 40 um
   * - 6.4
     - The taps are matched at SS only. On the trunk trial the top's
       registers are 3 ps late at SS and 8.7 ps early at FF, since the
       partition's tree scales by 0.64 from SS to FF and the trunk by about
       0.59. The 816 bits from the top into the partitions lose that hold at
       FF, where both levels keep only 5 to 6 ps of margin.
     - minor
     - Taps matched on the larger of their SS and FF residuals, and the
       phase offset between the levels reported per corner.
     - the trunk's clock report at SS and FF; ``make report-flat`` at FF in
       both modes
   * - 6.5
     - The functional constraints keep 1 GHz budgets on the scan ports, but
       in that mode ``test_mode`` is 0 and ``scan_out`` is held low, so no
       path reaches the output budget, while ``scan_in`` is still timed at
       1 GHz into scan inputs for a capture mode that the requirements do
       not ask for.
     - minor
     - State in the constraints which mode times each scan port, and drop
       the at-speed wording.
     - sign-off's sdc and constrained items on the synthesized netlist
   * - 6.6
     - Without top lockup latches, a scan hop out of a partition could lose
       20 to 33 ps as the trunk raises the partition pins more than the top
       registers from the tree to global routing.
     - none
     - Every hop out of a partition has at least +167.6 ps at SS on the
       split-scan trial, so no latch is needed.
     - the combined flow through ``cts``, ``cts_repair`` and ``shift_hold``,
       with the floorplan and scan check and the scan flush
   * - 6.7
     - The one-hot read select might differ from the encoded multiplexer, or
       a constraint, assertion or bench probe might name the old register.
     - none
     - For every defined bank the copy selects the same bank; unknown or
       multi-hot selects only OR data, which the read data's mask covers.
       Nothing names the old register.
     - bench, coverage and mutants on the partition's RTL
   * - 6.8
     - The stream buffers' 25 fF clock pins, the AND gate that holds
       ``scan_out`` low outside test mode, and the trunk's non-default rule
       through global routing were each suspected.
     - none
     - The stream buffers read 64.2 to 65.0 ps at SS and 42.8 to 43.6 ps at
       TT on the trunk trial; the gate passes the chain in shift mode and
       matches the interface specification; global routing keeps the
       trunk's rule by name.
     - clock slew on the routed top; sign-off's electrical check

7 Findings against the ninth pass's flow changes
================================================

Four flow changes after the eighth pass were reviewed like the plan: a
feed buffer for the taps on the trunk's centre nets, the top's clock
driver sizing after the tree builder made a procedure that the partition
runs too, the top ECO's rule for splitting clock buffers and the copy's
place, and a hold margin at the partitions' inputs in the top ECO. The
partition's sizing was later dropped on its trial (7.7), and with it the
procedure. The review read the changed scripts, the eighth pass's
records and the running ECO's log, and ran one small OpenSTA session on a
hand-made netlist with a Liberty block, in which a pin's hold uncertainty
on the block's clock pin took the block's input check from -5.0 to
-13.0 ps and left a register behind it unchanged. Its findings and their
outcomes follow; the last row lists suspicions that the reading did not
bear out.

.. list-table:: Findings against the ninth pass's flow changes
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7.1
     - The partition hold margin took every hard block with a ``clk`` pin,
       the four stream buffers' macros among them, which read the same
       Liberty flat and through the views; the running ECO printed 8 pins
       and took ``u_packetizer1/u_buffer.u_macro/wd_in[86]`` to +5.0 ps at
       18 ps, beside the worst setup endpoint on a stream buffer's address.
     - fault
     - The margin leaves out the tree's macro (``tree_macro``); the log
       counts the partition pins (4). The ninth pass ran before the fix,
       with the margin also on the stream buffers.
     - the ECO log's pin count; hold at the stream buffers' data pins in
       the ECO's reports
   * - 7.2
     - With the split rule, a clock buffer with one load over 67 ps, such
       as a stream buffer's macro clock buffer (65.2 to 66.0 ps on the
       eighth pass), would be listed for a split, which stops the clock
       session ("fewer than two loads to share"); the 67 ps came from one
       BUFx12f to BUFx16f step only.
     - fault
     - Split only a buffer with two loads or more whose next size is the
       largest; otherwise resize, and a driver that can do neither is
       reported.
     - the clock driver list of the ECO's extraction session
   * - 7.3
     - The two tap feeds were sized one at a time by the tree stage's
       sizing, and at the ECO, fixed in place, they could only be split,
       each on its own side, so the west and east centre nets could carry
       different loads.
     - weakness
     - Tap feeds keep their size in the tree stage's sizing and in the
       ECO, like the trunk's buffers; the tree stage stops if the feeds
       west and east differ in number.
     - the tree stage's log (feeds per side); the ECO's clock driver list
   * - 7.4
     - A late tap with one delay buffer left on a feed moved "up to the
       common net above" only past the feed, onto the trunk net it came
       from, for one feed stage instead of a trunk stage, and without its
       mirror.
     - weakness
     - The move steps past a feed to the trunk net above; the mirror stays,
       as it did before feeds. No tap of the trial was late with one delay
       buffer.
     - the tap rounds in the tree stage's log
   * - 7.5
     - The flavour stage's setup swaps do not check hold, and its reports
       before and after the swaps used different uncertainty at the
       partition pins.
     - weakness
     - The margin is set before the first report of each ECO session, and
       the hold rounds, which follow the setup swaps, repair to it.
     - the ECO's and flavour stage's reports
   * - 7.6
     - The feed's gain was judged on placement estimates at the tree, where
       the centre nets read 49.7 ps against 78.5 ps extracted; the
       partition's sizing changes its insertion, so the taps must be
       matched on the new partition views.
     - note
     - Read the slew at ``clk_trunk_west_3/A``, ``clk_trunk_east_9/A`` and
       the feed nets on the first routed, extracted pass with the feeds,
       at SS and TT, on the new partition views.
     - ``make report-slew`` on that pass
   * - 7.7
     - In the partition, the sizing runs before the port's clock buffer,
       the gates' delay buffers and the banks' feeds, which it never
       measures, and its last round is not measured again.
     - note
     - The partition's trial from its second closure's placement
       (``build/q9``, 3 threads) sized 3 drivers and took the highest
       clock-path slew at SS from 71.0 to 60.5 ps on the routed wires,
       but its routed ECO ended at setup -39.0 ps at
       ``u_bank_array/read_data[165]`` from ``g_read[1].bank_returning[5]``
       (second closure +11.5 ps), so the partition keeps its tree as
       closed and the sizing stays the trunk's alone; the partition's
       71.0 ps stays open.
     - ``make report-slew``; the partition trial's final report
   * - 7.8
     - Found after the review, on the ninth pass's final database: a pin's
       ``set_clock_uncertainty -hold`` alone leaves the pin's setup
       uncertainty at 0, in place of the clock's 30 ps. At
       ``u_packetizer2/u_buffer.u_macro/addr_in[1]`` setup read +8.4 ps,
       then +38.4 ps with 18 ps of hold uncertainty on the macro's clock
       pin, and +8.4 ps again with the setup uncertainty set on the pin as
       well. The ninth pass's hold repair and flavour swaps therefore saw
       setup at the 8 pins 30 ps better than it was.
     - fault
     - The procedure sets the constraints' setup uncertainty on the pins
       with the hold margin. The ninth pass's final timing, read with the
       constraints alone, gives setup +8.4 ps at SS, so the optimism cost
       it nothing there.
     - the probe session above; the ECO's reports before and after
   * - 7.9
     - Suspected and dropped: the top's results changing with the sizing
       moved into a procedure (the trial's rounds sized 64/0, 4/55, 50/3,
       5/1, 4/0, 0/2, 1/2, 0/2, as the seventh pass did; the sizing is
       back in ``flow/trunk.tcl`` since 7.7); OpenSTA adding
       the pin's uncertainty to the clock's (it takes it in place, so 10
       plus 8 ps is set); names with escaped brackets; the outer trunk
       nets with exactly four tap loads (no feed, on both sides).
     - none
     - none
     - the CTS trial's log and the OpenSTA session above

8 Findings against the eleventh pass's ECO changes
==================================================

The top ECO's three changes of commit d0ca2ff (chains behind wire
repeaters on clock nets, delay buffers after early clock gates, and a
hold margin on the scan enable's paths; runs/top_eleventh_pass.rst,
section 3) were reviewed like the plan while the eleventh pass's ECO
ran. The review read the changed scripts, the
Makefile's stamp, ``flow/tree.tcl``, ``flow/cts.tcl``,
``flow/dongola_roi/eco.tcl``, ``flow/dongola_roi/eco_flavour.tcl``, the
sign-off's SDC procedures and the release record; it ran Tcl snippets,
OpenSTA on a three-register netlist, and lookups in the kit's SS tables,
and nothing on a design database. The eleventh pass's list of clock
changes (``eco_clock_sizes.txt``) and the clock session's log were read
afterwards for the conditional faults: none of their cases arose in that
run. The faults are not yet fixed in the flow.

.. list-table:: Findings against the eleventh pass's ECO changes
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8.1
     - A far load of a repeater that ``choose_clock_drivers`` also lists
       for a split: the list applies splits before chains, so the split
       copy's input joins the repeater's long wire and gets no chain.
     - fault (conditional; in the eleventh pass no load of a chain was
       split)
     - Apply the chains before the splits, or keep a chain's loads out of
       the split.
     - the list file; ``make report-slew`` after the ECO
   * - 8.2
     - A gate that is both resized and delayed, or already ICGx4 or
       ICGx5: after the delay, the last BUFx4 drives the gate's old loads,
       about as strongly as an ICGx4 and less than an ICGx5 (65 against
       53 ps at 20 fF in the SS tables), so a gate resized for slew ends
       over the limit again.
     - fault (conditional; in the eleventh pass no delayed gate was
       resized, and each drives one root buffer)
     - Size the last delay buffer from the gate, and drop the resize of a
       delayed gate.
     - the list file; clock-path slew at the loads of each delayed gate
   * - 8.3
     - The chain's buffers go on the straight line to the load; on a
       diagonal across the T-shaped placeable area they can fall inside a
       partition, far from any row, where legalization can fail or move
       them, and a wire of the chain can then exceed 80 um.
     - fault (conditional; the eleventh pass's two chains run along the
       band, and legalization moved no cell more than 4.2 um)
     - Place the points on the net's routing guides or an L path inside
       the rows, and measure each wire of the chain after legalization.
     - the clock session's log; ``check_placement``
   * - 8.4
     - Chains may also reach ``clk`` gate feeds or partition clock pins,
       whose delay the gate-delay choice does not count, and each far
       load gets its own chain even beside another.
     - weakness
     - Keep partition pins and gate feeds out of chains, or count the
       chain's delay; share a chain between close loads.
     - ``make report-clocks`` after the ECO
   * - 8.5
     - A load over 60 ps within 80 um of a repeater that has a farther
       load gets no chain and no message.
     - weakness
     - Report every load over the limit that gets no chain.
     - the extraction session's log
   * - 8.6
     - The count takes 25 ps a delay buffer, but the first buffer after a
       gate also unloads the gate: after an ICGx1 the SS tables give
       +12 ps at 5 fF and less at higher loads. The scratch run's 485.8 to
       495.1 ps came before the changed nets were routed.
     - weakness
     - Choose the count from the gate's own load, or by a trial
       insertion on placement estimates.
     - ``make report-clocks`` on the final database (section 7 of the
       run record)
   * - 8.7
     - In the shift-mode and functional repairs, the nets changed by the
       clock session keep the extraction of their old wires, and the new
       nets have none, so hold at the delayed registers is repaired on
       clock arrivals that differ from the routed ones.
     - weakness
     - Estimate the changed nets from placement in those sessions.
     - hold at FF in both modes on the final database
   * - 8.8
     - The 360 delayed registers lose as much setup on the paths that
       they launch and hold on the paths that they capture as their clock
       moves; the count is capped on skew alone.
     - weakness
     - Cap a gate's count by the setup slack of the paths that its
       registers launch.
     - setup at SS and hold at FF on the final database
   * - 8.9
     - ``at_mean_arrival`` in the shift-mode session picks the reference
       register again on the extracted wires, so the scan enable's margin
       counts from another register than the session's other inputs.
     - weakness
     - Print the chosen register and its arrival beside the constraints'
       choice.
     - the shift-mode session's log; sign-off's shift-mode hold at FF
   * - 8.10
     - The two failing registers of the release build are also behind a
       pixel input, so their clock pins already had the 10 ps margin of
       ``input_hold_uncertainty`` in the release build's shift session;
       the margin was therefore lost after that session, in the rerouting
       and the flavour swaps, and the new margin on the scan enable adds
       to it there.
     - weakness
     - Measure the change of the scan enable's slack from the shift
       session to the final database.
     - sign-off's shift-mode hold at FF
   * - 8.11
     - The last shift-mode session (``eco_flavour_shift.tcl``), after the
       rerouting, swaps flavours to 0 ps without the scan enable's margin.
     - weakness
     - Give that session the same minimum input delay.
     - sign-off's shift-mode hold at FF
   * - 8.12
     - The top's ECO stamp leaves out the shift-mode constraints, which
       two of its sessions read, so a change to them alone does not
       rebuild the ECO.
     - weakness
     - Add the shift constraints to ``ECO_INPUTS.dongola_roi`` only.
     - the stamp after a change of the shift constraints
   * - 8.13
     - When the predicted skew stays over 100 ps (ungated early sinks, a
       gate capped to no buffer, the partitions' early sinks), the ECO
       only prints it and goes on.
     - weakness
     - Predict the skew after the changes and stop, or list the miss.
     - ``make report-clocks``
   * - 8.14
     - Suspected and dropped: the ``lmap`` idiom with ``continue`` and an
       empty list; names with escaped brackets through the list file;
       ``set_input_delay -min`` adding to rather than replacing the
       constraints' 0 (it replaces it and keeps ``-max``); a change of the
       partition's ECO stamp (same file list and order); the cap pushing a
       gate past the latest sink at one or two buffers; the latest sink
       read from the views (same figure as flat timing within the 35 ps
       margin); clock gates counted as sinks; the port budgets' mean
       (under 1 ps); name collisions of the new cells.
     - none
     - none
     - the reviewer's snippets and OpenSTA session

9 Findings against the twelfth pass's trunk and ECO changes
===========================================================

The changes of commits baf266a, 2d57e8b and 357894d (a trunk buffer at
least every 70 um; a larger driver for a split clock buffer's input and
delay buffers as strong as their gate; the input margins on the
constraints' reference register) were reviewed like the plan before the
twelfth pass's ECO ran. The review read the changed scripts and what they
call (``flow/trunk.tcl``, ``flow/tree.tcl``, ``flow/platform.tcl``,
``flow/dongola_roi/eco_clock.tcl``, the ECO's sessions, the Makefile's
stamp, the sign-off's SDC procedures), the eleventh pass's list of clock
changes and logs, and the log of an earlier tree trial at a 75 um spacing;
it ran the eleventh pass's list file through the new parsing in
``tclsh``, the kit's SS tables for the gate and buffer sizes in OpenSTA,
and the margin procedures on an eight-cell netlist. It opened no design
database; the figures of 9.1 and 9.4 are projections from the trial's
placement estimates. The ECO's choices were then run once on the
eleventh pass's routed top with its extracted wires (a session outside
make): one feed chosen, ``u_packetizer1/u_out_gate`` from ICGx1 to ICGx2;
the constraints' register ``u_issue/own_valid[12]`` at 492.1 ps at SS,
17.5 ps later than the register that the eleventh pass's sessions chose
again (474.6 ps), so the case of 9.10 did not arise there; and the
maximum input delays raised by 30 ps with the minimum path from
``scan_in[4]`` unchanged at +28.95 ps.

.. list-table:: Findings against the twelfth pass's trunk and ECO changes
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9.1
     - Any spacing from 66.1 to 88 um gives seven trunk buffers to each
       partition pin (four side legs of 66.1 um, two pin legs of 47.6 um;
       five at 100 um). The 75 um trial put the pins and the partitions'
       registers about 30 ps later at SS on estimates, which projects the
       eleventh pass's latest sink from 550.3 to about 580 ps against the
       specification's 600 ps.
     - weakness (a fault if routing adds more than about 20 ps)
     - Have the tree stage stop when the predicted latest sink exceeds
       600 ps less a routing allowance.
     - the tree stage's log; ``make report-clocks``
   * - 9.2
     - The side legs' count steps 15.8 um from the present ``clk`` port
       position (35.8 um at 100 um); past that the sides get different
       stage counts and ``flow/trunk.tcl`` stops.
     - weakness
     - Note the tolerance beside the spacing, or count one side's stops
       for both.
     - the tree stage's error
   * - 9.3
     - The spacing also sets the tap chains' stops: taps 70 to 100 um
       from the trunk gain a fixed BUFx16f.
     - weakness (documentation; the settings' comment now says so)
     - none further
     - the tree stage's tap lines
   * - 9.4
     - More of each branch's latency lies after the trunk's split point
       (more tap delay buffers), which adds a few ps of on-chip-variation
       pessimism to paths between the top and the partitions, whose hold
       was +1.7 to +2.4 ps at FF.
     - weakness
     - Compare FF skew and the hold buffers at the partition inputs with
       the eleventh pass's.
     - ``make report-clocks`` at FF; flat hold at FF
   * - 9.5
     - The feed of a split buffer is only logged when it is fixed (every
       tap buffer), already the largest size, not a clock size, or itself
       split; nothing fails and the miss shows only after routing.
     - fault (conditional; in the eleventh pass's list the one fixed feed
       saw 16.2 ps before the split)
     - Keep trunk and tap buffers out of splits, or stop on a feed left
       as it is.
     - the extraction session's log; ``make report-slew``
   * - 9.6
     - The size is chosen from the drive number in the cell's name times
       the load ratio, which is no slew model: the copy's input wire and
       unequal pin loads are left out, and the kit's tables do not follow
       the numbers (BUFx12f to BUFx16f: 29.1 to 25.5 ps at 20 fF). A feed
       whose slew comes from its wire stays over the limit.
     - fault (conditional; the eleventh pass's case, ICGx1 to ICGx2,
       reads 89.6 to 47.6 ps in the tables)
     - Choose by a trial swap with the copy's load in the session.
     - ``make report-slew`` at each split copy's input
   * - 9.7
     - Two splits on one feed compound the ratio ((L+1)/L squared), which
       can oversize the feed by one step.
     - weakness
     - Count the splits on a feed first, then choose once.
     - the extraction session's log
   * - 9.8
     - The delay row's cell applies to every buffer of the chain, still
       counted at 25 ps a buffer, and a delayed gate keeps its resize.
     - weakness
     - Give the last buffer its own cell, and drop a delayed gate's
       resize.
     - ``make report-clocks`` at the delayed registers
   * - 9.9
     - A resized feed moves the arrivals below it, which the gate-delay
       choice does not see; the eleventh pass's case moves the 128
       registers behind it about 16 ps earlier, back near their arrival
       before the split.
     - weakness
     - Predict each changed branch's arrival before the delays are
       chosen.
     - port skew in sign-off; ``make report-clocks``
   * - 9.10
     - The 30 ps setup margin was measured against the register that the
       sessions chose again on the extracted wires; it now counts from the
       constraints' register, whose arrival on those wires nothing
       printed. If that register lies more than 3.6 ps earlier at SS,
       flat setup from ``scan_in`` and ``out_ready`` misses again.
     - fault (conditional; on the eleventh pass's wires the constraints'
       register lies 17.5 ps later)
     - The functional sessions now print the register, its arrival and
       the registers' mean at SS.
     - the ECO's session logs; ``make report-flat``
   * - 9.11
     - The ECO's minimum input delays now equal the final session's, but
       sign-off's register lay 3.7 ps later at FF, so the ECO may add
       hold buffers on input paths that sign-off does not need, at a cost
       in setup on those paths.
     - weakness
     - Log the hold buffers on input paths and the setup they leave.
     - sign-off's setup at SS from ``scan_in`` and ``out_ready``
   * - 9.12
     - ``constraints_reference`` reads the sign-off procedures' record of
       the chosen register by name; its error for none or two registers
       was seen only on the eight-cell netlist (none: it stops).
     - weakness
     - Take the stored pin itself.
     - the error text in a session's log
   * - 9.13
     - Suspected and dropped: escaped names through the list file;
       ``pclk`` matching the ``clk`` pattern; two registers chosen in one
       session (each reads its constraints once); unbalanced partition
       pins (seven stages at all four); slew of the 66 um legs; a feed
       also delayed or chained; the order of resizes and splits; the
       partition's ECO (it never splits).
     - none
     - none
     - the review's runs above

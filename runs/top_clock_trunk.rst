.. ==========================================================================
.. top_clock_trunk.rst : designed clock trunk of the top, trials
.. ==========================================================================

==============================================
Run record: the top's designed clock trunk
==============================================

1 Cause
=======

On the fifth pass the tree builder grew one tree of ``clk`` over the
843 um band, and each partition clock pin was hung on the tree net whose
arrival, with 55 ps for every 100 um repeater on the way, best matched its
target (runs/top_fifth_pass.rst). Partitions 0 and 3 lie about 330 um from
the root, so no net of that tree reached them in time: their pins arrived
64 and 99 ps after the target, and the routed top read 479.5 to 644.9 ps of
insertion at SS (skew 165.4 ps), 72.5 ps of port skew and 121.7 ps of clock
pin slew at TT.

2 Fix
=====

The core clock now runs on a designed trunk, set by ``clock_trunk`` in the
top's tree settings and built by ``flow/trunk.tcl``. The partition's flow
has no trunk and is unchanged. The structure is described in the block
specification, section 13.1. In short:

- BUFx12f buffers at equal steps of at most 100 um from the port buffer up
  to a row 3 um below the partitions, west and east to the midpoint of each
  pair of partition clock pins, and on to each pin: the port buffer and
  four trunk buffers to every pin, over equal wire. The pins are found by
  query (62.1, 252.4, 590.5 and 780.8 um, all at y = 64.9 um).
- A non-default rule of twice the width and spacing on M6 and M7 on the
  trunk's nets, which global routing keeps. Trials t1 to t7 wrote it in a
  form that ``create_ndr`` rejects (section 5), so their trunk had the
  default width and spacing.
- 17 taps on the trunk's common nets, one for the registers and one for the
  gates of each area of 105 x 70 um that holds any, each with BUFx4 delay
  buffers and BUFx12f buffers to the area's centre, and one run of the tree
  builder over the taps, every gate's output and the APB clock
  (``clock_tree_synthesis -clk_nets``).
- Rounds at SS that add or take out delay buffers at each tap until its
  registers' mean arrival is within 13 ps of the partitions' registers
  (pin arrival plus the middle of 173.8 and 240.8 ps, the partition's
  shortest and longest clock-tree path at SS).
- Clock buffers whose loads exceed the 70 ps clock-path limit at SS are
  sized up (BUFx4, BUFx8, BUFx12f, BUFx16f), in up to three rounds.
- Trunk nets are estimated after placement with a pi model and Elmore
  delays from M6 and M7 at twice the width (``annotate_trunk`` in
  ``flow/platform.tcl``); every other clock wire keeps the M5 estimate.
  Section 5 replaces this estimate.

The tool stopped twice on the way. A second run of the tree builder in
one session, after a first run for the APB clock with the core clock's
sinks held off, stopped with::

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

so one run builds every tree. ``sta::set_pi_model`` replaces a net's Elmore
delays and applies to the command's scene only, so the first trial's
models left the trunk's wires with no delay and the fast scene on the M5
estimate: the partition pins read 141 ps there and 176 ps once the models
were set in every scene, the pi model first.

3 Runs
======

Each trial copied ``build/pass5/dongola_roi/detail_place.odb`` into
``build/tN/dongola_roi`` and ran ``openroad -exit -no_init -no_splash
flow/STAGE.tcl`` for ``cts``, ``cts_repair``, ``shift_hold`` and
``global_route`` in turn, with the environment that ``make -n
BUILD_ROOT=build/tN QUARTER=build/roi_quarter`` prints (the shift
constraints for ``shift_hold``), ``THREADS=2`` with two trials side by
side, on the partition views of the first pass. A stage took about 8
minutes for ``cts``, 4 to 5 for ``cts_repair``, 3 to 4 for
``shift_hold``, 8 for the first global routing and 10 more for its
repairs and second routing.

.. table:: Trials

   =====  ==================================================  ===================================
   Build  Flow                                                Stages
   =====  ==================================================  ===================================
   t1     trunk and taps, Elmore delays lost (see above)      ``cts``, ``cts_repair``,
                                                              ``shift_hold``; routing stopped
   t2     t1 with the estimate fixed, delay step 25 ps        ``cts`` to ``global_route``
   t3     t2 with clock buffers sized to the limit and        ``cts`` to ``global_route``
          smaller leaf clusters (16 within 40 um, 8 gates
          within 60 um)
   t4     ``global_route`` of t2 with the clock nets' lowest  ``global_route`` before its repairs;
          layer M5 in place of M4 (copy of the flow)          stopped
   t5     t3 with the clock nets on M5 to M7 and the last     ``cts`` to ``global_route``
          trunk buffer below each partition pin, fed from a
          buffer at the pair's midpoint
   t6     t5 with the trunk's estimate on a spanning tree     ``cts`` to ``global_route``
          of each net's pins
   t7     t6's tree, with the trunk's and the taps' buffers   ``cts_repair`` to ``global_route``,
          fixed in place from ``cts_repair`` on (copy of the  4 threads
          flow; ``fix_trunk`` in ``flow/tree.tcl``)
   =====  ==================================================  ===================================

t3 and t5 ran with a tap tolerance of 8 ps, and t3's tap ``gates_2_0``
swung from +12.6 to -12.9 ps and back by one delay buffer; t6 and the
commit take 13 ps, half a delay buffer. t5's clock stage read each trunk
net as a line through its pins in order of distance, which put the far
buffer of each tee at the midpoint behind the near one: the outer
partition pins read 247 ps against 226 ps for the inner ones. t6 reads a
spanning tree of the pins and gives 206.9 to 207.6 ps.

4 Results
=========

The clock stage's own report (``report_trunk_clock``) gives arrivals at SS
with clocks propagated, the partitions' registers as pin arrival plus the
slow view's clock-tree paths. After the tree it reads the placement
estimate with the trunk's own models, and at global routing the router's
estimate, before and after the repairs.

.. table:: After the tree, placement estimate with the trunk's own models, SS, ps

   ===========================  ================  ================  ================  ================
   Figure                       Fifth pass        t2                t3                t6
   ===========================  ================  ================  ================  ================
   partition clock pins         286.0 to 352.5    175.6 to 176.2    174.8 to 175.5    206.9 to 207.6
   their slew                   not measured      36.1 to 36.4      36.2 to 36.3      17.1
   partition registers, from    not measured      349.4 to 417.0    348.6 to 416.3    380.6 to 448.4
   their slow views
   top registers (mean)         (485.7)           349.5 to 426.7    345.4 to 418.3    374.7 to 447.4
                                                  (387.6)           (380.5)           (416.1)
   stream buffers               not measured      393.1 to 421.1    382.3 to 407.9    433.4 to 433.5
   all sinks (skew)             not measured      349.4 to 426.7    345.4 to 418.3    374.7 to 448.4
                                                  (77.3)            (72.9)            (73.7)
   clock pins over 70 ps        not measured      944, worst 105.5  57, worst 96.5    46, worst 93.5
   ===========================  ================  ================  ================  ================

The t2 row was read after the stage from its database (``report_trunk_clock``
in a session of its own); t3 and t6 come from the stage's log, before the
tree's buffers were legalized. On the M5 estimate that every other clock
wire takes, t1's partition pins read 269.5 ps with 141.9 ps of slew. After
the tree, ``cts_repair`` inserted 9 (t2) and 509 (t3) hold buffers and
``shift_hold`` 921 and 351, against 1,740 and 2,488 on the fifth pass;
setup was met within the 5 ps margin and hold ended at -13.5 ps (t2) and
+2.1 ps (t3) in ``cts_repair``.

.. table:: Global routing, router's estimate before its repairs, SS, ps

   =====================  ================  ================  ================  ================  ================
   Figure                 t2                t3                t4                t5                t6
   =====================  ================  ================  ================  ================  ================
   partition clock pins   293.9 to 312.8    277.3 to 298.4    268.6 to 282.7    292.1 to 318.2    276.1 to 284.6
   their slew             118.3 to 196.2    103.6 to 149.8    118.0 to 191.3    19.7 to 20.4      19.9 to 20.7
   top registers (mean)   393.3 to 528.2    388.9 to 500.3    391.3 to 496.7    464.2 to 576.1    416.0 to 494.4
                          (443.5)           (434.4)           (429.5)           (503.9)           (460.0)
   all sinks (skew)       393.3 to 553.5    388.9 to 539.2    391.3 to 523.5    464.2 to 576.1    416.0 to 525.4
                          (160.2)           (150.3)           (132.2)           (112.0)           (109.4)
   clock pins over 70 ps  1,027             246               996               158               167
   trunk guides, um       M4 902, M5 211,   M4 890, M5 169,   M6 531, M4 302,   M6 821, M5 224,   M6 910, M5 204,
                          M6 14, M3 21      M6 21, M3 22      M5 193, M2 79,    M4 54, M2 36,     M3 5, M4 1, M2 1
                                                              M3 22             M3 27
   setup / hold           -79.2 / -45.1     -107.2 / -47.7    -70.6 / -22.3     -124.3 / -44.4    -88.4 / -26.0
   =====================  ================  ================  ================  ================  ================

The fifth pass read -76.0 ps of setup and -38.5 ps of hold at the same
point and was not measured for its clock there. The router's estimate
takes each layer's resistance at its default width, so it is likely to
read the doubled trunk slower than extraction will; this was not checked. t2's guides are those of
its database after the repairs and the second routing. With the clock nets
allowed on M4, the router put about 900 um of the trunk on M4 and 200 um
on M5, where the resistance is 20 and 19 ohm per um against 5.9 for the
doubled M6 of the estimate, and the partition pins read 100 to 135 ps
later than after the tree, with up to 196 ps of slew into their 9.6 fF.
From M5 up (t4, t5, t6) most of the trunk went to M6, the vertical legs to
M5. With the last buffer below each pin (t5, t6), the pins' slew fell to
about 20 ps. In t6 the partition pins arrive within 8.5 ps of each other
at global routing, the latest sink at 525.4 ps, and the top's registers
within 44 ps of their mean; the flat skew of the estimate is 109.4 ps,
since the trunk grew more than the taps from the tree to global routing
(the partition pins by 69 to 77 ps, the top's registers by 44 ps on
average), so the top's registers now run about 29 ps ahead of the middle
of the partitions' registers.

The global routing stage then repairs on these estimates and routes every
net again. The table gives the stage's end for t2 and t6.

.. table:: Global routing after the repairs and the second routing, SS, ps

   =====================  ======================  ======================  ======================  ======================
   Figure                 Fifth pass              t2                      t6                      t7
   =====================  ======================  ======================  ======================  ======================
   setup / hold           -57.0 / -26.4           -8.3 / -33.0            -10.8 / -32.2           -10.2 / -26.9
   partition clock pins   not measured            293.9 to 306.6          269.6 to 303.4          268.7 to 281.4
   their slew             not measured            104.9 to 138.0          20.4 to 21.0            20.5 to 20.9
   top registers (mean)   not measured            398.8 to 540.2          415.2 to 507.8          413.8 to 494.3
                                                  (449.6)                 (460.9)                 (458.1)
   all sinks (skew)       not measured            398.8 to 547.4          415.2 to 544.2          413.8 to 522.2
                                                  (148.6)                 (129.0)                 (108.4)
   clock pins over 70 ps  not measured            1,022                   120, worst 138.4        130, worst 138.4
   =====================  ======================  ======================  ======================  ======================

In t6 the second routing kept the trunk on M6 (913 um) and M5 (212 um),
with the same M6 length on each side, but the west side's nets took more
M5 (32 and 35 um on the first two nets, against 12 and 3 um in the east),
where the taps' delay buffers, moved off the trunk's line by legalization
and the repairs, join it; the west partition pins then read 294.4 and
303.4 ps against 272.7 and 269.6 ps in the east. The worst clock pins over
the limit are the lockup latches' (``scan_lockup_5/CLK``, 138.4 ps).
With those buffers fixed in place once the tree stage has legalized them
(t7), the pins read 281.0 to 289.6 ps at the first routing and 268.7 to
281.4 ps (12.7 ps apart) after the second, and the flow now fixes them
(``fix_trunk``, applied by every stage that opens the built tree).


5 Estimates against routing and extraction
==========================================

From the tree to global routing the partition pins of t6 and t7 grew
later by 69 to 77 ps and the top's registers by 44 ps on average, so the
taps matched after the tree did not stay matched. Four causes were found
on t7's routed database and by a small extraction test.

The trunk's rule was never applied. ``create_ndr`` takes a layer range and
a factor (``{M6:M7 *2}``); the form used, ``{M6:2* M7:2*}``, is read as
layer names and gave only warnings::

   [WARNING ODB-1009] Invalid input in create_ndr cmd
   [WARNING ODB-1002] Layer 2* not found
   [WARNING ODB-1003] (M6) layer's width from (clock_trunk) NDR is not defined. Using the default value 0.032

so the trunk of t1 to t7 ran at the default width and spacing, while the
placement estimate halved its resistance for a doubled width. Twice the
width would not have helped at sign-off either: the kit's extraction
rules hold one width a layer, and OpenRCX with those rules gives a
100 um wire of twice the width the resistance of the default wire.

.. table:: OpenRCX with the kit's rules, 100 um wire alone, ohm and fF

   =====  ===================  ===================
   Layer  Default width        Twice width and
                               spacing
   =====  ===================  ===================
   M6     1188.3, 9.52         1188.7, 9.52
   M7     1251.4, 8.34         1251.8, 8.34
   =====  ===================  ===================

The router's estimate puts the trunk's legs up and down on M5, not M7, and
counts a via stack at every pin; the old pi model also left out the pins'
own capacitance, which the router's pi model includes. The trunk's model
now takes each layer's resistance as it stands, M6 along the band and M5
up and down, a via stack from M1 to M6 (75 ohm) at every pin and the pins
in the pi model. On t7's routed database, with the same placement, the
models read as follows.

.. table:: Trunk of t7, arrival at SS, ps

   ==============================  ==============  ==============  ==============
   Pin                             Old estimate    New estimate    Router
   ==============================  ==============  ==============  ==============
   first east trunk buffer         38.2            46.0            46.5
   second                          69.6            88.3            91.8
   third                           102.9           130.0           134.8
   fourth                          136.2           171.4           179.7
   buffers below the pins          178.7 to 179.5  223.5 to 224.8  234.5 to 246.1
   partition clock pins            207.7 to 208.5  256.6 to 258.0  268.7 to 281.4
   ==============================  ==============  ==============  ==============

On nets of M6 alone the new model matches the router within 1 ps a stage;
the rest of the difference sits on the nets that the router gives short
M5 pieces (9 to 30 um).

Global routing keeps the clock layer range (M5 and up) only for clock
nets that reach no register or latch. In t7 the 2,378 leaf nets took
21.5 mm of M2, 29.4 mm of M3, 11.8 mm of M4 and 0.3 mm of M5, and the
796 other clock nets 10.1 mm of M5, 9.5 mm of M6 and 1.5 mm of M4, while
the placement estimate gave every clock wire M5's 19.3 ohm per um. The
leaves' mean is 36.7 ohm per um, M3's, so they were estimated about half
as resistive as routed; that is the taps' 44 ps. The top now estimates
clock wires on M3 (``clock_leaf_layer``) and gives every clock net that
reaches no register or latch the trunk's model.

The clock pins over the limit at global routing had three causes, found
with the router's estimate on t7:

- Eight lockup latches of the APB clock on one 98 um leaf along the south
  edge, routed on M2, behind a BUFx16f: 138.4 ps.
- Leaf nets of the gate taps with 11 to 16 clock gates and a clock
  inverter over up to 57 um, behind a BUFx16f: 72 to 86 ps.
- Clock gates (ICGx1) driving 3 to 16 buffers of their own tree: 70 to
  92 ps, and the branch nets of the trunk into the buffers below the
  partition pins: 71 to 83 ps.

The tree stage now sizes clock buffers and clock gates to the limit less
10 ps on the new estimate, and splits a net whose buffer is already the
largest: half of its loads, on the far side along the net's longer
extent, go to a copy of the buffer at their centre. The trunk takes
BUFx16f. Each tap's first delay buffer on one side's trunk net gets a
BUFx4 that drives nothing at the mirrored place on the other side, 17 in
all. The stream buffers are measured with their clock buffer and wire,
and move up the tree or take tap delay buffers until they lie within half
a delay buffer of 5 ps ahead of the top registers' mean.

Three trials ran from a copy of ``build/pass5/dongola_roi/detail_place.odb``
as before, with ``openroad -exit -no_init -no_splash flow/STAGE.tcl`` and
the environment of ``make -n BUILD_ROOT=build/tN QUARTER=build/roi_quarter
THREADS=4 build/tN/dongola_roi/cts.odb`` (the shift constraints for
``shift_hold``), on a copy of the flow taken at the trial's start, in
``build/a1`` to ``build/a3``.

.. table:: Trials a1 to a3

   =====  ==================================================  ===================================
   Build  Flow                                                Stages, threads, time
   =====  ==================================================  ===================================
   a1     t7 with the trunk's rule written right and the      ``cts`` to ``global_route``,
          trunk's model as above (commit e221b8a)             2 threads, 22 minutes
   a2     a1 with the M3 leaf estimate, models for every      ``cts`` to ``shift_hold``, 4
          clock net above the leaves, mirrored tap loads,     threads; its routing was stopped
          slew sizing in 4 rounds, BUFx16f trunk              for a3
   a3     a2 with 8 sizing rounds and the stream buffers'     ``cts`` (1 thread, 12 minutes), then
          rounds (commit 6fea27f)                             ``cts_repair`` to ``global_route``
                                                              (4 threads)
   =====  ==================================================  ===================================

a2's sizing stopped after its fourth round with changes made in it: clock
gates sized up in that round left a leaf of gate pins at 133.1 ps and the
registers behind them up to 555 ps (skew 107.5 ps after the tree), and
its stream buffers stayed 24 ps late, since the nets of the tree lie 47 ps
apart there. a3 ended its sizing in round 7 with nothing left to change.

.. table:: After the tree, SS, ps; t6 on its own estimate, a1 and a3 on the new one

   ===========================  ================  ================  ================
   Figure                       t6                a1                a3
   ===========================  ================  ================  ================
   partition clock pins         206.9 to 207.6    255.0 to 256.2    266.6 to 268.1
   partition registers          380.6 to 448.4    428.7 to 496.9    440.3 to 508.8
   top registers (mean)         374.7 to 447.4    444.2 to 514.0    443.7 to 512.3
                                (416.1)           (469.4)           (478.1)
   middle of the partitions'    414.5             462.8             474.6
   registers (tap target)
   stream buffers               433.4 to 433.5    478.1 to 478.3    470.7 to 471.4
   all sinks (skew)             374.7 to 448.4    428.7 to 514.0    440.3 to 512.3
                                (73.7)            (85.2)            (71.9)
   clock pins over 70 ps        46, worst 93.5    46, worst 93.5    3, worst 77.9
   ===========================  ================  ================  ================

The three pins left in a3 are registers on a 94 um leaf net of a BUFx10
repeater (``wire13937``) that the tree builder's own repair added; the
sizing rounds skipped it, since BUFx10 is not one of the listed sizes.

.. table:: End of global routing, after the repairs and the second routing, SS, ps

   =====================  ======================  ======================  ======================
   Figure                 t7                      a1                      a3
   =====================  ======================  ======================  ======================
   setup / hold           -10.2 / -26.9           -8.7 / -30.5            0.0 / -31.6
   partition clock pins   268.7 to 281.4 (12.7)   258.1 to 269.0 (10.9)   263.7 to 271.8 (8.1)
   top registers (mean)   413.8 to 494.3          456.6 to 529.4          457.7 to 525.4
                          (458.1)                 (486.0)                 (488.9)
   partition registers    442.5 to 522.2          431.8 to 509.8          437.5 to 512.6
   stream buffers         466.7 to 471.6          496.9 to 499.5          479.1 to 483.3
   all sinks (skew)       413.8 to 522.2          431.8 to 529.4          437.5 to 525.4
                          (108.4)                 (97.5)                  (87.9)
   clock pins over 70 ps  130, worst 138.4        139, worst 138.4        4, worst 99.4
   =====================  ======================  ======================  ======================

In a1 the trunk now arrives within 1 to 11 ps of its estimate after the
tree, and the skew at the end of global routing falls to 97.5 ps. Its
leaf trees still grow 15 to 20 ps later than estimated on M5, so the
top's registers end 16 ps after the middle of the partitions' registers,
the opposite of t7. At a1's first routing the partition pins read 248.3
to 274.5 ps (26 ps apart, the west later); the second routing brought them
to 10.9 ps. In a3 the partition pins read 266.5 to 273.6 ps at the first routing and
263.7 to 271.8 ps (8.1 ps apart) after the second, west and east alike
within 0.4 ps; the inner pair arrives 8 ps after the outer one. The trunk
stays within 6 ps of its estimate after the tree, the skew is 87.9 ps,
the latest sink 525.4 ps, and setup is met. The top's registers still end
14 ps after the middle of the partitions' registers (3.5 ps after the
tree), and the stream buffers 5.6 to 9.8 ps ahead of the top registers'
mean. Four clock pins stay over the limit: the three registers behind the
94 um repeater net (99.4 ps), whose BUFx10 was not in the list of sizes,
and the input of one buffer below a partition pin (73.0 ps), at the end
of the trunk's 190 um branch net.

Two further trials after the tree tried to size the repeaters that the
tree builder's repair adds (BUFx4f to BUFx12, not in the list of sizes)
like the other clock buffers, with 8 (a4) and 12 (a5) sizing rounds,
``cts`` only, 1 and 4 threads, 12 minutes each. Neither converged: each
split of a long repeater net put the copy at the far end of the net above
it, which then split in turn, and the last round left one copy's input at
137.1 ps (a4, 2 pins over the limit) and 122.1 ps (a5, 1 pin), against
77.9 ps and 3 pins in a3; every other figure equalled a3's. The change
was not kept. The same trials showed that the tree builder's repeater
nets already have clock type, so a step of a3's flow that marked them
marked none and was taken out.

6 What failed or is open
========================

- The router still chooses the trunk's layers. Global routing has no
  layer range of its own for a net, only one for the clock nets that reach
  no register, M5 to M7, and in every trial it put the band's legs on M6
  and the legs up and down, with short pieces where buffers join, on M5.
  The trunk was not pinned to M6 and M7; the estimate follows the router
  instead.
- The rule's twice width gives no resistance at sign-off (section 5);
  it is kept as the plan states, for its doubled spacing. The wider trunk
  has not been routed in detail.
- The top's leaf trees still end 14 ps after their estimate at the
  end of global routing, with the via stacks at each sink left out of the
  M3 estimate.
- No trial was routed in detail, so ``make report-clocks`` and sign-off's
  port skew and clock slew were not measured on the trunk, and the rows of
  ``signoff/pending`` keep the fifth pass's figures.
- Clock pins over the 70 ps limit at the end of global routing: 4 in a3
  (130 in t7), the registers of one repeater net and one input of the
  trunk's buffers below the partition pins (73.0 ps, see section 5). The
  trunk's branch net from each pair's midpoint, 190 um with a buffer at
  each end, is the longest of the trunk.
- The repairs of ``cts_repair`` may estimate every net again, and so run
  without the trunk's models; this was not checked.
- The APB clock's tree comes from the run with ``-clk_nets``; its balance
  was not measured.
- The partition's flow was not run again. It has no ``clock_trunk``, so
  ``estimate_placement`` is ``estimate_parasitics -placement`` alone and
  its clock wires stay on M5, and the stream-buffer rounds, mirrored loads
  and slew sizing run only under a trunk; its stages run the same commands
  as before.
- The layout picture does not show the trunk yet.

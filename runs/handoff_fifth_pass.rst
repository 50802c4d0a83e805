.. ==========================================================================
.. handoff_fifth_pass.rst : hand-off views and reports of the fifth pass
.. ==========================================================================

========================================================
Run record: hand-off views and reports of the fifth pass
========================================================

1 Run
=====

The hand-off target writes what chip integration receives from the routed
databases of both levels. It ran on the top's fifth pass, which is not
signed off, so that the scripts, the integration notes and the release
have their figures and their faults before the final database exists:

.. code-block:: text

   make handoff BUILD_ROOT=build/pass5 QUARTER=build/roi_quarter THREADS=2

The scripts are those of commit 7a54f0a. The top is the fifth pass's
``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``
(flow of commit 9bc4c27), and the partition its first pass, which that
flow rebuilds byte for byte (runs/top_fifth_pass.rst, section 7). The run
wrote only into ``build/handoff``. It took 999 s with two sessions at a
time: 96 s for the views, 17 minutes for the 18 report sessions and
20 s for the check, with at most 2.4 GB in one process. A run by the
scripts of commit 022d391, whose constraints lacked only the lines that
state the phase, gave the same reports.

2 Views
=======

Every view was written, as listed below.

.. table:: Hand-off views of the fifth pass

   ===========================  ==============  =============================================
   File                         Size            Written by
   ===========================  ==============  =============================================
   ``roi_quarter.gds``          52.4 MB         copy of the partition's stream
   ``roi_quarter.lef``          76.8 kB         ``flow/abstract.tcl``, ``write_abstract_lef``
   ``roi_quarter_CORNER.lib``   0.43 MB each    ``flow/abstract.tcl``, one corner a session
   ``roi_quarter.v``            3.0 MB          copy of the final netlist
   ``roi_quarter_CORNER.spef``  35.4 MB each    copies of the one extraction
   ``roi_quarter_MODE.sdc``     203 and 191 kB  ``flow/reports/budgets.tcl`` at SS
   ``dongola_roi.gds``          303.9 MB        copy of the top's stream, partitions merged
   ``dongola_roi.lef``          10.8 MB         ``flow/abstract.tcl``, ``write_abstract_lef``
   ``dongola_roi.v``            18.0 MB         copy of the final netlist
   ``dongola_roi_CORNER.spef``  216.3 MB each   copies of the one extraction
   ``dongola_roi_MODE.sdc``     596 and 496 kB  ``flow/reports/budgets.tcl`` at SS
   ===========================  ==============  =============================================

CORNER is ``slow``, ``typical`` and ``fast``, and MODE ``func`` and
``shift``.

The partition's LEF and its three timing views have the md5 sums of the
views that the flow wrote for the top's floorplan, so the Makefile already
wrote them one corner a session and from constraints without the driving
cell. ``flow/abstract.tcl`` needed no change but an output folder of its
own. The clock-to-output of ``rd_data[0]`` at the smallest load is
320.2 ps in the slow view, 232.3 ps in the typical and 182.4 ps in the
fast one, so no view carries another corner's delay.

Two views were read back outside the target, in sessions of their own.
The partition's hand-off constraints, read by a plain OpenSTA session
without the sign-off tool's procedures, with the partition's netlist and
SS parasitics, give a worst setup slack of +6.0 ps (the partition's
sign-off figure), and 166.2 ps setup from ``pix_data`` and 75.5 ps hold to
``rd_*``, the figures of the budgets report. The top's functional
constraints, read the same way with both netlists and the parasitics of
both levels at SS, give setup -57.1 ps and hold -57.3 ps, as the flat
report does, and 120.5 ps setup from ``pix_*`` and 15.0 ps from
``out_ready``, as the budgets report does. Neither session warned about a
constraint. OpenROAD's LEF reader reads
the top's LEF as a block of 842.886 x 209.25 um with 1,145 pins, the 1,143
signal pins and the two supplies.

The top's GDS holds the partition's cell, placed four times
(``flow/gds_blocks.py``: "roi_quarter: 193741 shapes, 612245 instances
of cells, placed 4 times in dongola_roi"). Its 36 ``fakeram_256x128`` cells
are empty, since the kit has no layout for them. The top's LEF is large
because ``write_abstract_lef`` keeps every shape of the supply nets as pin
geometry.

3 Budgets and clock phase
=========================

``flow/reports/budgets.tcl`` reads a level's netlist, parasitics and
constraints at one corner, the partition alone and the top flat with its
four partitions, and reports the phase of each clock, the hand-off
reference pin and the worst slack that each port group leaves inside. The
lines below are from ``reports/budgets.txt``.

.. code-block:: text

   port budgets of dongola_roi, mode func, corner slow, ps
   clock          phase  registers   pin off  reference pin
   clk            513.3      36452       0.0  u_packetizer2/next_data[117]$_SDFF_PP0_/CLK
   pclk           315.6       1068      -0.0  u_apb/stage_table[391]$_DFF_P_/CLK
   ports                                                dir    clock count    max    min     setup      hold
   pix_*                                                input  clk     515    400      0     120.5      48.2  PASS
   out_ready*                                           input  clk       4    500      0      15.0       4.3  PASS
   out_data* out_valid* out_last*                       output clk     520    450      0     201.7      80.1  PASS
   row_hold                                             output clk       1    550      0     160.6     214.3  PASS
   scan_out*                                            output clk       8    300      0      41.6     -57.3  FAIL
   RESULT budgets func slow: FAIL, 1 checks missed

   port budgets of dongola_roi, mode func, corner fast, ps
   clk            330.8      36452       0.0  u_station2/req_beat[10]$_DFF_P_/CLK
   pclk           185.3       1068      -0.0  u_apb/stage_table[313]$_DFF_P_/CLK
   pclk       hand-off reference pin u_apb/stage_table[391]$_DFF_P_/CLK off the phase by -2.7
   clk        hand-off reference pin u_packetizer2/next_data[117]$_SDFF_PP0_/CLK off the phase by -0.4
   pix_*                                                input  clk     515    400      0     370.5     -10.4  FAIL
   out_ready*                                           input  clk       4    500      0     226.1     -12.1  FAIL
   scan_out*                                            output clk       8    300      0      89.2     -64.6  FAIL
   RESULT budgets func fast: FAIL, 3 checks missed

   port budgets of roi_quarter, mode func, corner slow, ps
   clk            240.8       2733       0.0  u_extractor0/held_beat[115]$_DFF_P_/CLK
   ports                                                dir    clock count    max    min     setup      hold
   pix_data* pix_row_start pix_bank* pix_frame_start    input  clk     133    500     20     166.2      30.9  PASS
   rd_*                                                 output clk     278    500      0     314.4      75.5  PASS
   RESULT budgets func slow: PASS

The phase of the top's ``clk`` at SS is 513.3 ps, against 508.0 ps in
sign-off's own measurement on its own extraction (runs/top_fifth_pass.rst,
section 6). The partition's phase, 240.8, 174.1 and 137.3 ps, agrees with
its sign-off (240.7, 174.0 and 137.2 ps) within rounding.

4 Flat timing
=============

``flow/reports/flat_timing.tcl`` gave the figures of the run record of the
fifth pass again, as it reads the same files. They are listed below.

.. table:: Flat timing of both levels, run of this record, ps

   ======  ======  ====================================  ====================================
   Mode    Corner  Setup                                 Hold
   ======  ======  ====================================  ====================================
   func    SS      WNS -57.1, TNS -592.2, 23 endpoints   WNS -57.3, 35 endpoints
   func    FF      WNS +82.5                             WNS -64.6, TNS -7,586.8, 795 endpoints
   shift   SS      WNS +420.7                            WNS -9.5, 10 endpoints
   shift   FF      WNS +894.2                            WNS -36.6, 434 endpoints
   ======  ======  ====================================  ====================================

5 Clock latency by group
========================

``flow/reports/clock_tree.tcl`` now reports each pair of banks that shares
a pin channel and each stream buffer on its own, with its lead, the mean
of its level's registers less its own mean. At SS (``reports/clock_tree.txt``):

.. code-block:: text

   group                         count      min      max     mean     skew     lead
   u_quarter0 registers           2721    560.7    618.1    581.5     57.5           FAIL
   u_quarter0 banks 0-1              2    603.2    603.4    603.3      0.2    -21.8  FAIL
   u_quarter0 banks 6-7              2    614.0    614.5    614.3      0.6    -32.8  FAIL
   u_quarter1 registers           2721    513.5    570.9    534.3     57.5           PASS
   u_quarter3 registers           2721    587.4    644.9    608.2     57.5           FAIL
   top registers                 25510    479.5    644.7    547.2    165.2           FAIL
   top stream buffer 0               1    629.6    629.6    629.6      0.0    -82.5  FAIL
   top stream buffer 2               1    602.6    602.6    602.6      0.0    -55.4  FAIL
   all sinks                     36430    479.5    644.9    552.7    165.4           FAIL
   u_quarter3 clock pin                 393.0  budget 230 at SS
   RESULT clock tree func slow: FAIL, 16 checks missed

Every bank pair is clocked 21 to 33 ps after its partition's registers at
SS and 12 to 22 ps after them at FF, and the stream buffers 55 to 84 ps
after the top's registers at SS. The banks therefore lag their registers
rather than lead them, since the partition keeps the tree of its first
pass (runs/first_full_pass.rst).

6 Pins
======

``flow/reports/pins.py`` lists each pin group of a hand-off LEF with its
edge, layer, pitch and the place of its first and last bit, and breaks a
bus into stretches where its bits turn back. It showed that the pixel
slices of the mirrored partitions run east to west:

.. code-block:: text

   pin                 bits edge   layer bit 0                  last bit                  pitch
   pix_data             512 south  M5    (5.292, 0.096)         (794.892, 0.096)          0.336
     bits 0 to 127: 5.292 to 47.964, rising
     bits 128 to 255: 195.612 to 238.284, rising
     bits 256 to 383: 647.244 to 604.572, falling
     bits 384 to 511: 837.564 to 794.892, falling

The floorplan document states this (section 3.2), but the specification
asks for bit 0 at the west end of every bus, so the integration notes list
it as open.

7 Checks
========

The hand-off check requires every view and report to be there and not
empty, every report session to have reached its end, and the top's GDS to
hold the partition four times. The first run of the target, on the scripts
before ``reports/pins.txt`` was added to its recipe, failed it:

.. code-block:: text

   FAULT hand-off file missing or empty: build/handoff/reports/pins.txt
   roi_quarter: 193741 shapes, 612245 instances of cells, placed 4 times in dongola_roi
   HANDOFF CHECK: FAIL

The run of this record passed it, and ``make handoff-check-fails``
(Makefile of commit c990ac1), on a copy without the partition's FF view
and with the partition's GDS in place of the top's, failed as it must:

.. code-block:: text

   FAULT hand-off file missing or empty: build/handoff_bad/roi_quarter/roi_quarter_fast.lib
   roi_quarter: 193741 shapes, 612245 instances of cells, placed 0 times in dongola_roi
   FAULT no cell dongola_roi in build/handoff_bad/dongola_roi/dongola_roi.gds
   FAULT cell roi_quarter is placed 0 times, not 4 in build/handoff_bad/dongola_roi/dongola_roi.gds
   HANDOFF CHECK: FAIL
   handoff-check-fails: the missing view and the unmerged GDS were found

``make docs-check`` passes on every document and run record, and
``make docs-check-fails`` rejects ``tests/cases/docs_bad.rst``:

.. code-block:: text

   DOCS CHECK: PASS, 16 files
   tests/cases/docs_bad.rst:6: (WARNING/2) Title underline too short.
   tests/cases/docs_bad.rst:18: (ERROR/3) Malformed table.
   FAULT tests/cases/docs_bad.rst does not build clean
   docs-check-fails: the short title rule and the malformed table were found

The reports' own bad cases still hold with the changed
``flow/reports/flat_design.tcl`` and ``flow/reports/clock_tree.tcl``
(``make report-clocks-fails report-flat-fails`` with
``REPORT_TOP_DIR=build/pass5/dongola_roi``
``REPORT_QUARTER_DIR=build/roi_quarter``):

.. code-block:: text

   latest sink     1647.0  u_quarter3/u_row_writer/current_mask[185]$_SDFF_PN0_/CLK
   all sinks                     36430    479.5   1647.0    553.1   1167.5           FAIL
   report-clocks-fails: the detoured leaf broke latency and skew
   parasitics                  4 loaded drivers unannotated, 0 partially, 2337 without load  FAIL
   report-flat-fails: the missing SPEF and the cut net were found

The verdicts inside the reports do not fail the hand-off: they are the
figures that integration receives, and the misses stand in
signoff/pending (``handoff-budgets``, ``report-flat``, ``report-clocks``).

8 Pictures
==========

``runs/dongola_roi_routed.png``, ``runs/roi_quarter_routed.png`` and
``runs/dongola_roi_small.png`` were drawn by ``flow/picture.py`` from the
same DEFs (``make runs/dongola_roi_routed.png runs/dongola_roi_small.png
runs/roi_quarter_routed.png BUILD_ROOT=build/pass5
QUARTER=build/roi_quarter``). They show the partitions' outlines in white,
the macros in blue (the banks placed through each partition from its own
DEF), the clock nets on M4 and M5 in orange and on M6 and M7 in yellow,
and the signal wires on M4 to M7 in grey. On the fifth pass the top's
clock runs mostly on M2 to M5 (about 85,000 of its wire segments, against
212 on M6 and M7), so the trunk that the closure plan puts on M6 and M7
will show in yellow once it is built.

9 Not run
=========

``make signoff`` with the hand-off as its last part was not run, since it
rebuilds both levels from the sources, and the figures here are the fifth
pass's. Beyond the check, the pin report and the two read-backs of section 2, no
tool read the hand-off views: no LVS of the merged GDS beyond the count of
the partition's placements, and no chip-level placement of the
top's LEF. ``make ci`` was not run. The hand-off touches none of its
targets, and the scripts that it shares with them (``flow/abstract.tcl``,
``flow/reports/flat_design.tcl``, ``flow/reports/clock_tree.tcl``) keep
their behaviour when the new settings are absent.

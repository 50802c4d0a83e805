# Dongola-ROI

Dongola-ROI is the multi-ROI readout scheduler and stream reassembler of the
logic die of a stacked machine-vision sensor. It takes one 8,192-pixel row
every 256 cycles as four 128-bit slice beats per cycle, keeps each row in one
of eight row banks, and sends every line of every active region of interest
on one of four 128-bit valid/ready streams, each line behind a header beat.
It is built in ASAP7 at 1.0 GHz as four column-quarter partitions
(`roi_quarter`) under a top level (`dongola_roi`), with 36
`fakeram_256x128` macros.

![dongola_roi, sixteenth pass: the four partitions (white outlines), the 36 macros (blue) and the clock nets on M5 (orange) and on the trunk's M6 and M7 (yellow)](runs/dongola_roi_small.png)

The routed pictures of both levels, with their signal wires, are
`runs/dongola_roi_routed.png` and `runs/roi_quarter_routed.png`
(`make pictures`).

## Status

The seventeenth pass (`runs/top_seventeenth_pass.rst`) is the latest
build: both levels from an empty build folder with the flow of commit
c651497, in which each level's OpenROAD sessions run at a fixed thread
count (4 for the partition, 12 for the top) whatever `THREADS` says. Its
stage figures equal those of the sixteenth pass (`runs/top_sixteenth_pass.rst`)
at every stage read: partition setup +22.99 ps and hold +4.11 ps, the
top's detailed routing and ECO routing to 0 violations in the same
iterations, the ECO's route check buffering `u_crossbar/_0948_`
(311.1 ps on its global route), and top setup +10.00 ps and hold
+2.84 ps at the finish.
`make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean clone
of commit c651497, which rebuilt nothing, gives SIGNOFF PASS at both
levels with the sixteenth pass's figures (below), every own report
passes, and `make handoff` gives HANDOFF CHECK: PASS. A build at any other
thread count has not been signed off: at 8 threads the top read one pin
at 333.8 ps against the 320 ps slew limit at SS.

The sixteenth pass added the ECO's route check: after the router's
session ends, each net that the ECO touched has its slew at SS read from
the global routes, and a net over the slew limit less 15% gets a buffer
beside its driver before the detailed routing
(`flow/dongola_roi/eco_route_electrical.tcl`). Its sign-off is
`make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean clone of
commit 8696748, on a build made at the same thread counts.

Both levels give **SIGNOFF PASS** with the release bars in that run, so
the design of the current RTL is **signed off**. The partition passes 29
checks (setup +23.0 ps at SS, hold +4.1 ps at FF). The top passes 30:
setup +10.0 ps at SS and hold +2.8 ps at FF in both modes, electrical
(worst slew at SS 287.2 ps at `u_crossbar/_8238_/A1` against 320 ps),
clocks (clock pin slew at TT 48.5 ps against 60 ps, port skew of `clk`
29.5 ps at SS against 50 ps), IR drop VDD 2.12% and VSS 2.11% at 282.7
mW, DRC, traced LVS, routing (0 opens, 0 shorts) and the record 19 of 19.

The project's own reports on this build pass: flat timing (setup +10.0
ps at SS, hold +2.8 ps at FF, both modes), clock latency and skew (95.6
ps at SS over all 36,472 sinks, latest sink 558.8 ps, partition clock
pins 5.5 ps apart), clock-path slew (67.5 ps at SS, 64.9 ps at TT, 64.2
ps at FF at the tap delay buffer `clk_tap_gates_3_1_74/A`, 0 pins over
70 ps), area (hold buffers 6.38%), the four-state check and the scan
flush (the top's eight chains and the partition's four, 0 errors); `make handoff` gives HANDOFF CHECK: PASS. No ECO script became
unused: `eco_skew.tcl` still runs and moved 8 clock cells to RVT.

Release 1.0 is the commit that holds `runs/release_1.0.rst`, the record of
the first clean-checkout `make signoff` with the release bars (a clean
clone of commit fe2c8c4): partition SIGNOFF PASS, top SIGNOFF FAIL on
shift-mode hold and clock pin slew. The top's tenth pass, a database made
outside make from earlier passes' databases (`runs/top_tenth_pass.rst`),
passed a whole recorded sign-off run (SIGNOFF PASS, 29 checks) but not
the own clock-path slew report; the integration notes keep its figures.

**RTL freeze** is declared at commit 471ffe1. A later RTL change needs a
reason from a report, a review or a failing test.

The figures below name the run that gave each. "sixteenth pass" is the
build and sign-off of `runs/top_sixteenth_pass.rst` described above, and
"top sign-off, sixteenth pass" its top `signoff run --release -j 12`.
"fifteenth pass" is `make THREADS=12 top` on commit 830336c and the
clean-checkout `make signoff` of commit 1672a71
(`runs/top_fifteenth_pass.rst`), and "top sign-off, fifteenth pass" its
top `signoff run --release -j 12`. "fourteenth pass" is the
build of `runs/top_fourteenth_pass.rst`: `make THREADS=4 quarter` and
`make THREADS=12 top` from an empty build folder (flow of commit 9d76aaf),
the own reports and `make handoff` on it, and "top sign-off, fourteenth
pass" its `signoff run signoff/dongola_roi.toml --release -j 11`.
"thirteenth pass" is the
build of `runs/top_thirteenth_pass.rst`: `make THREADS=4 quarter` and
`make THREADS=12 top` from an empty build folder (top flow of commit
0e18b76), the own reports and `make handoff` on it, and "top sign-off,
thirteenth pass" its `signoff run signoff/dongola_roi.toml --release -j
14`. "twelfth pass" is the
clean-checkout `make signoff` of `runs/top_twelfth_pass.rst` (commit
cecdd77), and "top sign-off, twelfth pass" and "partition sign-off,
twelfth pass" its `signoff run --release` of each level. "eleventh pass" is the
clean-checkout `make signoff` of `runs/top_eleventh_pass.rst` (commit
9be926b), and "top sign-off, eleventh pass" its `signoff run --release` of
the top. "release 1.0" is the
clean-checkout `make signoff` of `runs/release_1.0.rst`, "top release run"
and "partition release run" its `signoff run --release` of each level. "First pass" is the run
recorded in `runs/first_full_pass.rst` (flow of commit 2d199c6);
"partition sign-off" is `signoff run signoff/roi_quarter.toml --record` on
that pass; "partition second closure" is `make THREADS=4 quarter` and
`signoff run signoff/roi_quarter.toml --record` on the flow of commit
fd52f55 (`runs/partition_second_closure.rst`), whose figures are in
`runs/signoff.csv`; "signoff bench" is
`signoff run signoff/dongola_roi.toml --only lock,design,bench,coverage,mutants`
as `make ci` ran it in a clean clone of commit a87d104; the top's "second
pass" and "third pass" are the runs recorded in `runs/top_tree_and_route.rst`
(flow of commits 1c3e5e8 and 17509cd, and of commit 605b2ee at a placement
density of 0.75; 8 threads), its "fourth pass" the run recorded in
`runs/top_first_route.rst` (flow of commit 01eefbf, 8 threads), "top
sign-off" the `signoff run` of that pass recorded in `runs/top_signoff.rst`,
and its "fifth pass" the run recorded in `runs/top_fifth_pass.rst` (flow of
commit 9bc4c27, 8 threads), with its `signoff run` in the same record;
the "scan split run" is the run recorded in `runs/scan_split.rst` (flow of
commit 47c3f6b through the repair after the tree, `build/s6/v4`, 3
threads); the "seventh pass" is the run recorded in
`runs/top_sixth_pass.rst` (flow of commits 6367e12 and ff3ecdb, 6 threads,
detailed routing 12 threads, on the partition's second closure), and "top
sign-off, seventh pass" its `signoff run signoff/dongola_roi.toml -D
top=build/pass7/dongola_roi -D quarter=build/roi_quarter` in four parts
(`--only timing`, `layout`, `logic` and `function,project`), without the
decks part, so DRC and LVS of that pass have not run. The "eighth pass" is the seventh
pass's routed database through the top's ECO stage of commit b4d16cf (11
threads; `runs/top_eighth_pass.rst`), and "top sign-off, eighth pass" its
whole `signoff run signoff/dongola_roi.toml -D top=build/eco8/dongola_roi
-D quarter=build/roi_quarter --record -j 10`. The "ninth pass" is the
eighth pass's ECO database through the ECO stage as first changed after
the eighth pass, before the review fixes of commit c81e13d (11 threads;
`runs/top_ninth_pass.rst`), and "top
sign-off, ninth pass" its whole `signoff run signoff/dongola_roi.toml -D
top=build/eco9/dongola_roi -D quarter=build/roi_quarter --record -j 8`.
The "tenth pass" is the ninth pass's ECO database through the ECO stage
of commit e5d4c38 (`runs/top_tenth_pass.rst`), and "top sign-off, tenth
pass" its whole `signoff run signoff/dongola_roi.toml -D
top=build/eco10/dongola_roi -D quarter=build/roi_quarter --record -j 10`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, `roi_quarter`, routed | 0 | +11.5 ps | partition second closure |
| Hold WNS at FF, `roi_quarter`, routed | 0 | +4.9 ps, both modes | partition second closure |
| Partition clock insertion at SS | 280 ps | 251.1 ps (mean) | partition second closure |
| Partition clock skew | 100 ps | 32.7 ps (registers); 67.6 ps at SS with the banks, flat | partition second closure; `make report-clocks` with the fifth pass's top |
| Clock pin slew at TT, `roi_quarter` | 60 ps | 45.4 ps | partition second closure |
| Partition clock-path slew against the constraints, with the ECO's clock sizing | 70 ps at SS | 63.9 ps in each copy, flat in the top (71.0 ps without the sizing, as in the eleventh pass); setup +23.0 ps, hold +4.1 ps, SIGNOFF PASS | `make report-slew` and partition sign-off, twelfth pass (the partition of `make THREADS=4 quarter` on commit d29787b) |
| Static IR drop, partition | 0.5% | 0.177% (1.24 mV, VDD) at its own bench's 55.7 mW (0.160% at 50.7 mW) | partition release run, release 1.0 |
| DRC, LVS (traced), equivalence, `roi_quarter` | clean | pass | partition second closure |
| DRC, LVS (traced), equivalence, `dongola_roi` | clean | pass (0 violations; the twelfth pass the same) | top sign-off, thirteenth pass |
| Scan flush of the final netlists, both levels | every chain | 8 top chains of 4,681 and 4,682 flops, 0 errors | `make OWN_SCAN_STAGE=final own-scan-top`, fifth pass |
| Top scan chains | `clk` chains within 10%, no change of clock, ends cleared by reset | 7 `clk` chains of 5,198 and 5,199 flops (0.0% apart), `pclk` chain of 1,060, no lockup latch | `make check-floorplan-dongola_roi`, scan split run |
| Scan flush, chains split by clock | every chain | 7 `clk` chains of 5,204 and 5,205 flops and the `pclk` chain of 1,062, 0 errors; partition 4 chains, 0 errors (twelfth pass the same, with a `pclk` chain of 1,060) | `make own-scan`, thirteenth pass |
| Four-state reset check, top | `scan_out` and control outputs known | pass, 0 unknown, 12 reads checked (fifth pass: 876 errors on `scan_out`) | `make own-xcheck-netlist`, fourteenth pass |
| Hold buffers, `roi_quarter` | under 10% of cell area | 2.08% (415 cells; 11.58% in the first pass) | `make report-area`, partition second closure |
| SLVT share of cells | 35% at most | 0% (SLVT is not used) | `flow/reports/area.tcl` on the first pass |
| Partition starting utilization | 52% | 51.4% (52.6% final) on the same outline, 10,292 cells after synthesis (12,279 in the first pass) | `make report-area`, partition second closure |
| Plain channels between partitions | 10 um at most | 8.016 um | floorplan of `dongola_roi` |
| Sustained throughput, `pixels_per_cycle` | 31.0 at least | 31.26 | signoff bench |
| Bench, coverage, mutants (top) | pass | pass; lines 99.3%, branches 98.6%, mutants 28 of 30 and 20 of 20 | signoff bench |
| Mutants (partition), with its port bench as its own bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (23 of 30 with the top-level bench, which a release counts alone) | partition release run, release 1.0 |
| Cells, all levels | about 110,000 | 115,755 synthesized (4 x 10,292 + 74,587) | partition second closure; `synth.stat` of the seventh pass |
| Cells, top level (size check) | 210,000 (1.5 x 140,000) | 69,611 | `signoff run --only logic`, fifth pass |
| Top clock insertion and skew, flat | 600 ps, 100 ps | 463.2 to 558.8 ps at SS over all 36,472 sinks, skew 95.6 ps (FF 279.3 to 357.5 ps, 78.2 ps); fifteenth pass 94.9 ps | `make report-clocks`, sixteenth pass |
| Clock at the partitions' pins, SS | within 15 ps of each other (230 ps budget of the first plan) | 278.5 to 283.9 ps, 5.5 ps apart (fourteenth pass 24.6 ps, a miss, from the trunk's detour over M5); over the first plan's 230 ps, which the trunk's port phase replaces | `make report-clocks`, sixteenth pass |
| Flat setup WNS at SS, routed top | 0 | +10.0 ps in the functional mode, +436.6 ps in the shift mode (fifteenth pass +10.3 ps; eleventh pass -18.4 ps, a miss) | `make report-flat`, sixteenth pass |
| Flat hold WNS at FF, routed top | 0 | +2.8 ps in both modes, +19.0 ps at SS; 0 failing endpoints (fifteenth pass +2.9 ps) | `make report-flat`, sixteenth pass |
| Detailed routing violations, top | 0 | 0 after 8 iterations (36,693 after the first; 47.7 min, 12 threads; thirteenth pass 0 after 5) | top `detail_route`, fourteenth pass |
| Detailed routing violations after the ECO, top | 0 | 0 after 6 iterations (38,586 after the first; 45.9 min, 12 threads; fifteenth pass 0 after 5) | top ECO stage, sixteenth pass |
| Top setup and hold after tree repair | 0 | setup -16.4 ps, hold -5.1 ps, **miss** | top `cts_repair`, fifth pass |
| Top setup and hold after tree repair, chains split by clock | 0 | setup +5.8 ps, hold 0.0 ps (placement estimates) | top `cts_repair`, scan split run |
| Top global routing overflow | 0 | 0 (7,462 in the fourth pass) | top `global_route`, fifth pass |
| Top setup and hold on the router's estimates, closure flow | 0 | setup +3.9 ps, hold +0.9 ps at SS | top `global_route`, seventh pass |
| Top clock at the end of global routing, closure flow | pins within 15 ps, sinks 600 ps, skew 100 ps, clock pins 70 ps at SS | pins 263.7 to 274.9 ps (11.2 ps apart), sinks 451.1 to 534.7 ps (83.7 ps), 6 clock pins over 70 ps, **open** | top `global_route`, seventh pass (router's estimates) |
| Top setup and hold on the router's estimates | 0 | setup -9.2 ps in `clk`, hold -26.4 ps, **miss** (fourth pass: -357.5 ps, -234.4 ps) | top `global_route`, fifth pass |
| Top sign-off setup and hold, routed | 0 | setup +10.0 ps at SS (`u_issue/issue_valid[1]` to `u_issue/cmd_phase[21]`); hold +2.8 ps at FF in both modes (`u_station1/capture_data[99]` to `u_crossbar/g_haul[1].u_beat.stage[395]`); output hold +29.9 ps at FF (twelfth pass setup +11.1 ps, hold +4.3 ps; eleventh pass setup -3.0 ps, a miss; release 1.0: hold -2.95 ps in the shift mode) | top sign-off, sixteenth pass |
| Static IR drop, top | 2.5% | VDD 2.12% (14.8 mV), VSS 2.11% (14.8 mV), 282.7 mW with each partition at its own bench's 55.65 mW (tenth pass 1.93%, 262.8 mW at the top-level workload) | top sign-off, sixteenth pass |
| Slew, capacitance and fanout, routed top | 320 ps at SS | 0 pins over in both modes, worst slew 287.2 ps at SS at `u_crossbar/_8238_/A1`, worst capacitance 13.7 fF against 23.04 fF (fifteenth pass 344.8 ps at `u_crossbar/wire29282/A`, 3 pins on one net, a miss) | top sign-off, sixteenth pass |
| Logic, function and layout checks, routed top | pass | size, structure, design, equiv, crossings, rtl, gatesim, bench, coverage, mutants, placement, grid, power, macros, routing, parasitics, corners, sdc, constrained, exceptions, levels, goals and record pass | top sign-off, sixteenth pass |
| Top clock pin slew at TT, port skew | 60 ps, 50 ps | 48.5 ps at `u_issue/g_stream[0].u_sequencer/header_fields[46]`, 0 of 26,576 pins over, both modes; `clk` port skew 29.5 ps at SS (fifteenth pass 49.2 ps; thirteenth pass 68.7 ps, a miss) | top sign-off, sixteenth pass |
| Top clock-path slew against the constraints | 70 ps at every corner and mode | 67.5 ps at SS, 64.9 ps at TT, 64.2 ps at FF at the tap delay buffer `clk_tap_gates_3_1_74/A`, 0 pins over in each corner and mode; partitions 63.9 ps at SS (thirteenth pass 107.5 ps at SS at a `pclk` leaf buffer's copy 168 um from its driver, a miss) | `make report-slew`, sixteenth pass |
| Hold buffers, top | under 10% of cell area | 6.38% (10,446 cells; fourteenth pass 6.16%) | `make report-area`, sixteenth pass |

## Documents

| Document | File |
|---|---|
| Block specification (the plan, floorplan, clocking, budgets) | `doc/spec.rst` |
| Interface specification (ports, registers, behaviour) | `doc/interface.rst` |
| Floorplan, sizes and port budgets | `doc/floorplan.rst` |
| Integration notes (placing, clocking, powering and testing the block) | `doc/integration.rst` |
| Design review table | `doc/design_review.rst` |
| Verification plan | `doc/verification.rst` |
| Protocol model | `doc/protocol_model.rst` |
| Run records and the runs table | `runs/` |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
with Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`), Verilator,
Icarus Verilog, KLayout (for GDS and pictures), Python 3 with docutils
(for `make docs-check`) and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` needs
`rumur` (Debian package), and runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the unit benches, the four-state reset simulation and its bad case, the partition's flow through placement with its checks, and `signoff run --early` on both levels |
| `make quarter`, `make top` | each level from synthesis to its final database, netlist, parasitics and GDS; the partition's abstract and one timing view per corner |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own reports (`make reports`: flat timing, clock latency and skew, clock slew, area) and the scan shift and four-state simulations on the final netlists, and last `make handoff`; it fails if any part fails |
| `make handoff` | the hand-off views of both levels (GDS, LEF, netlist, SPEF per corner, SDC per mode, and the partition's Liberty per corner) and the hand-off reports (budgets and clock phase per corner, flat timing, clock latency and skew per partition and SRAM group, pins) from the routed databases, into `build/handoff`; `BUILD_ROOT`, `QUARTER` and `HANDOFF_DIR` point it at other builds |
| `make docs-check` | every document and run record built by docutils, failing on any warning |
| `make reports-fails`, `make own-fails`, `make check-bumps-fails`, `make bench-quarter-fails`, `make bench-row-zero-fails`, `make unit-crossing-fails`, `make handoff-check-fails`, `make docs-check-fails` | each own check on its bad input, which it must reject |
| `make model` | the Murphi models of the bank protocol and the issue pipeline |
| `make pictures` | the layout pictures under `runs/` |
| `make runs/dongola_roi_congestion.png` | the overflow map of a global routing that stopped, from its congestion report |

A stage reruns when the content of its inputs changes. `build/` is kept out
of the repository. Each level's OpenROAD sessions run at a fixed thread
count, 4 for the partition and 12 for the top (`FLOW_THREADS` in the
Makefile), whatever `THREADS` says, since the placer and the router lay a
level out differently at another count and only the layouts of these
counts have been signed off; the count is part of every stage's settings.
`THREADS` (8 unless given) sets how many sign-off and report jobs run side
by side.

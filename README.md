# Dongola-ROI

Dongola-ROI is the multi-ROI readout scheduler and stream reassembler of the
logic die of a stacked machine-vision sensor. It takes one 8,192-pixel row
every 256 cycles as four 128-bit slice beats per cycle, keeps each row in one
of eight row banks, and sends every line of every active region of interest
on one of four 128-bit valid/ready streams, each line behind a header beat.
It is built in ASAP7 at 1.0 GHz as four column-quarter partitions
(`roi_quarter`) under a top level (`dongola_roi`), with 36
`fakeram_256x128` macros.

![dongola_roi, ninth pass (the tenth has the same placement and trunk): the four partitions (white outlines), the 36 macros (blue) and the clock nets on M5 (orange) and on the trunk's M6 and M7 (yellow)](runs/dongola_roi_small.png)

The routed pictures of both levels, with their signal wires, are
`runs/dongola_roi_routed.png` and `runs/roi_quarter_routed.png`
(`make pictures`).

## Status

Both levels pass the `signoff` command's sign-off, each on its own
recorded run: the partition on its second closure, the top on its tenth
pass (**SIGNOFF PASS**, 29 checks). The design is not yet released: one
of the project's own reports (clock-path slew against the constraints'
70 ps) still fails, the top's database was made outside make from earlier
passes, and the clean-checkout `make signoff` of release 1.0 has not
finished.

The partition `roi_quarter` passes its own sign-off: a whole
`signoff run signoff/roi_quarter.toml --record` gave SIGNOFF PASS with 27
checks passing on its second closure (`runs/partition_second_closure.rst`:
read select held one-hot per bank and extractor, banks clocked ahead of
the registers, hold closed with 415 delay cells). Run again on the same
build in this repository at commit c4aab3e, without `--record`
(`build/signoff/roi_quarter_c2`, 4 threads, 16.5 minutes), it gave SIGNOFF
PASS with 29 checks passing and lock, frozen, antenna, rebuilt, levels
and faults not applicable. Its timing views now carry the kit's 320 ps
transition limit on every input (`flow/abstract.tcl`); written again from
the same database, they are otherwise unchanged.

The top level `dongola_roi` has the closure changes of the sixth and
seventh passes (`runs/top_sixth_pass.rst`): a designed clock trunk to the
four partition clock pins, scan chains split by clock, M7 straps over each
partition, hold repair of both modes at global routing, and the partition's
second closure. Its eighth pass is the seventh pass's routed database
through the ECO stage (`runs/top_eighth_pass.rst`), and its ninth pass the
eighth pass's through the ECO stage once more (`runs/top_ninth_pass.rst`):
the clock leaf that missed sign-off's clock pin slew split, hold at the
partitions' inputs repaired with 8 ps of margin for flat timing, every
signal net routed again (37,611 violations to 0 in 8 iterations).

A whole recorded sign-off run of the ninth pass (`signoff run
signoff/dongola_roi.toml -D top=build/eco9/dongola_roi -D
quarter=build/roi_quarter --record -j 8`, 90 min) failed on one item,
removal at the core reset synchroniser from `rst_n` in the shift mode at
FF (-0.24 ps), which the ECO's functional hold repair did not see. The ECO
stage now repairs the shift mode's hold in a session of its own before
its functional repairs, with 10 ps of margin at the registers behind the
inputs, and the tenth pass is the ninth pass's database through that
stage (`runs/top_tenth_pass.rst`). Its whole recorded sign-off run
(`signoff run signoff/dongola_roi.toml -D top=build/eco10/dongola_roi -D
quarter=build/roi_quarter --record -j 10`, 95 min) gave **SIGNOFF PASS**:
29 checks pass, among them slack (setup +16.0 ps at SS, hold +2.6 ps at
FF, removal +33.3 ps), clocks (clock pin slew at TT 51.0 ps against 60 ps,
port skew 17.1 ps), electrical, DRC (357 of 1,785 windows), traced LVS,
IR drop (VDD 1.93%, VSS 1.92%) and levels. Its figures are in
`runs/signoff.csv`.

The project's own reports on the tenth pass: flat timing of both levels
passes (setup +11.6 ps at SS, hold +4.5 ps at FF in both modes; `make
report-flat`); clocks pass, the 36,471 sinks within 458.6 to 556.2 ps at
SS with 97.6 ps of skew (`make report-clocks`); hold buffers are 5.78% of
the top's cell area (`make report-area`); the four-state check and the
scan flush pass on the final netlists; the clock-path slew report fails on
the trunk's input `clk_trunk_east_9/A` (80.4 ps at SS against the
constraints' 70 ps; 79.1 and 75.5 ps on the eighth and ninth passes) and
on one partition tree buffer input (71.0 ps) (`make report-slew`). The
flow now gives the trunk's two centre nets, whose ten tap loads make that
slew, a feed buffer for their taps; it has run through the tree stage
only. A clock driver sizing in the partition took its slew to 60.5 ps but
missed the partition's setup by 39.0 ps, and was not taken.

Release 1.0 (a clean-checkout `make signoff` and `signoff run --release`
on each level) has not been made.

**RTL freeze** is declared at commit 471ffe1. A later RTL change needs a
reason from a report, a review or a failing test.

The figures below name the run that gave each. "First pass" is the run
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
| Static IR drop, partition | 0.5% | 0.160% (1.12 mV, VSS) | partition second closure |
| DRC, LVS (traced), equivalence, `roi_quarter` | clean | pass | partition second closure |
| DRC, LVS (traced), equivalence, `dongola_roi` | clean | pass (DRC on 357 of 1,785 windows; the seventh pass failed M6.W.3 and M7.W.3 on its trunk of twice the minimum width) | top sign-off, tenth pass |
| Scan flush of the final netlists, both levels | every chain | 8 top chains of 4,681 and 4,682 flops, 0 errors | `make OWN_SCAN_STAGE=final own-scan-top`, fifth pass |
| Top scan chains | `clk` chains within 10%, no change of clock, ends cleared by reset | 7 `clk` chains of 5,198 and 5,199 flops (0.0% apart), `pclk` chain of 1,060, no lockup latch | `make check-floorplan-dongola_roi`, scan split run |
| Scan flush, chains split by clock | every chain | 7 `clk` chains of 5,204 and 5,205 flops and the `pclk` chain of 1,060, 0 errors (the tree netlist of `build/s6` before hold repair showed 824 capture errors) | `make OWN_SCAN_STAGE=final own-scan-top`, tenth pass |
| Four-state reset check, top | `scan_out` and control outputs known | pass, 0 unknown (fifth pass: 876 errors on `scan_out`) | `make OWN_XCHECK_STAGE=final own-xcheck-netlist`, tenth pass |
| Hold buffers, `roi_quarter` | under 10% of cell area | 2.08% (415 cells; 11.58% in the first pass) | `make report-area`, partition second closure |
| SLVT share of cells | 35% at most | 0% (SLVT is not used) | `flow/reports/area.tcl` on the first pass |
| Partition starting utilization | 52% | 51.4% (52.6% final) on the same outline, 10,292 cells after synthesis (12,279 in the first pass) | `make report-area`, partition second closure |
| Plain channels between partitions | 10 um at most | 8.016 um | floorplan of `dongola_roi` |
| Sustained throughput, `pixels_per_cycle` | 31.0 at least | 31.26 | signoff bench |
| Bench, coverage, mutants (top) | pass | pass; lines 99.3%, branches 98.6%, mutants 28 of 30 and 20 of 20 | signoff bench |
| Mutants (partition), with the partition bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | partition second closure |
| Cells, all levels | about 110,000 | 115,755 synthesized (4 x 10,292 + 74,587) | partition second closure; `synth.stat` of the seventh pass |
| Cells, top level (size check) | 210,000 (1.5 x 140,000) | 69,611 | `signoff run --only logic`, fifth pass |
| Top clock insertion and skew, flat | 600 ps, 100 ps | 458.6 to 556.2 ps at SS over all 36,471 sinks, skew 97.6 ps (272.5 to 363.1 ps, 90.7 ps at FF); fifth pass 479.5 to 644.9 ps, 165.4 ps | `make report-clocks`, tenth pass |
| Clock at the partitions' pins, SS | within 15 ps of each other (230 ps budget of the first plan) | 268.0 to 279.8 ps, 11.8 ps apart; over the first plan's 230 ps, which the trunk's port phase replaces | `make report-clocks`, tenth pass |
| Flat setup WNS at SS, routed top | 0 | +11.6 ps in the functional mode, +350.4 ps in the shift mode (seventh pass -31.8 ps, fifth pass -57.1 ps) | `make report-flat`, tenth pass |
| Flat hold WNS at FF, routed top | 0 | +4.5 ps in both modes, +14.7 ps at SS; every endpoint timed (eighth pass -1.7 ps, fifth pass -64.6 ps) | `make report-flat`, tenth pass |
| Detailed routing violations, top | 0 | 0 after 8 iterations (48.5 min, 12 threads) | top `detail_route`, seventh pass |
| Detailed routing violations after the ECO, top | 0 | 0 after 6 iterations (38,323 after the first; 61.3 min for the session, 11 threads) | top ECO stage, tenth pass |
| Top setup and hold after tree repair | 0 | setup -16.4 ps, hold -5.1 ps, **miss** | top `cts_repair`, fifth pass |
| Top setup and hold after tree repair, chains split by clock | 0 | setup +5.8 ps, hold 0.0 ps (placement estimates) | top `cts_repair`, scan split run |
| Top global routing overflow | 0 | 0 (7,462 in the fourth pass) | top `global_route`, fifth pass |
| Top setup and hold on the router's estimates, closure flow | 0 | setup +3.9 ps, hold +0.9 ps at SS | top `global_route`, seventh pass |
| Top clock at the end of global routing, closure flow | pins within 15 ps, sinks 600 ps, skew 100 ps, clock pins 70 ps at SS | pins 263.7 to 274.9 ps (11.2 ps apart), sinks 451.1 to 534.7 ps (83.7 ps), 6 clock pins over 70 ps, **open** | top `global_route`, seventh pass (router's estimates) |
| Top setup and hold on the router's estimates | 0 | setup -9.2 ps in `clk`, hold -26.4 ps, **miss** (fourth pass: -357.5 ps, -234.4 ps) | top `global_route`, fifth pass |
| Top sign-off setup and hold, routed | 0 | setup +16.0 ps at SS, hold +2.6 ps at FF in both modes, removal +33.3 ps in the shift mode at FF, output hold passes (ninth pass: removal -0.24 ps; seventh pass: -31.8 ps, -7.6 ps) | top sign-off, tenth pass |
| Static IR drop, top | 2.5% | VDD 1.93% (13.5 mV), VSS 1.92% (13.4 mV), 262.8 mW (fifth pass VSS 2.520%) | top sign-off, tenth pass |
| Slew, capacitance and fanout, routed top | 320 ps at SS | 0 pins over, worst 274.7 ps (seventh pass: 34 pins, 373 ps; fifth pass: 55, 385.9 ps) | top sign-off, tenth pass |
| Logic, function and layout checks, routed top | pass | size, structure, equiv, crossings, rtl, gatesim, bench, coverage, mutants, placement, grid, power, macros, routing, parasitics, corners, sdc, constrained and exceptions pass | top sign-off, tenth pass |
| Top clock pin slew at TT, port skew | 60 ps, 50 ps | 51.0 ps, 0 of 26,573 clock pins over; port skew 17.1 ps at SS (eighth pass: 61.2 ps at 3 pins; fifth pass: 121.7 ps, 72.5 ps) | top sign-off, tenth pass |
| Top clock-path slew against the constraints | 70 ps at every corner and mode | 80.4 ps at the trunk's input `clk_trunk_east_9/A` at SS, 77.2 ps at TT; 71.0 ps at one partition tree buffer input at SS, **miss** (ninth pass 75.5 ps, eighth pass 79.1 ps at the trunk) | `make report-slew`, tenth pass |
| Hold buffers, top | under 10% of cell area | 5.78% (9,414 cells; ninth pass 5.47%) | `make report-area`, tenth pass |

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
| `make reports-fails`, `make own-fails`, `make check-bumps-fails`, `make bench-quarter-fails`, `make bench-row-zero-fails`, `make handoff-check-fails`, `make docs-check-fails` | each own check on its bad input, which it must reject |
| `make model` | the Murphi models of the bank protocol and the issue pipeline |
| `make pictures` | the layout pictures under `runs/` |
| `make runs/dongola_roi_congestion.png` | the overflow map of a global routing that stopped, from its congestion report |

A stage reruns when the content of its inputs changes. `build/` is kept out
of the repository.

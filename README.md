# Dongola-ROI

Dongola-ROI is the multi-ROI readout scheduler and stream reassembler of the
logic die of a stacked machine-vision sensor. It takes one 8,192-pixel row
every 256 cycles as four 128-bit slice beats per cycle, keeps each row in one
of eight row banks, and sends every line of every active region of interest
on one of four 128-bit valid/ready streams, each line behind a header beat.
It is built in ASAP7 at 1.0 GHz as four column-quarter partitions
(`roi_quarter`) under a top level (`dongola_roi`), with 36
`fakeram_256x128` macros.

![Routed partition roi_quarter, wires on M4 and above](runs/roi_quarter_routed.png)

![Global routing overflow of the top's fourth pass over its floorplan, partitions and stream buffers outlined](runs/dongola_roi_congestion.png)

## Status

The design is **not signed off**. The partition `roi_quarter` has been
taken through the clock tree, routing, an ECO and GDS, and `signoff run`
has run on it in full: 26 checks pass, and two stay open (hold at FF by
4.9 ps at one bank pin, and clock slew at TT at five clock pins), both
listed in `signoff/pending` (verdict SIGNOFF OPEN, run of 26 December on
the partition rebuilt by the flow of commit 01eefbf, byte-identical to its
first pass).

The top level `dongola_roi` was routed to GDS in its fourth pass and
`signoff run` has run on it in full, in five parts (`runs/top_signoff.rst`):
setup -381.5 ps at SS and hold -123.7 ps at FF, 1,214 router violations at
the two edges of the centre column, 1,489 slew misses, IR drop 2.594% against
2.5%, and a table bit of the scheduler that the scan reorder had rewired
(found by `equiv` and `gatesim`). Each miss stands in `signoff/pending`.
The fifth pass (`runs/top_fifth_pass.rst`) fixes the reorder, keeps the
top's registers through synthesis, raises the band to 63.45 um, bounds
clock wires to 100 um and repairs on the router's estimates: global
routing now leaves no overflow (7,462 before), with setup -9.2 ps in `clk`
and hold -26.4 ps on the router's estimates (-357.5 and -234.4 ps before).
Its detailed routing is under way.

The partition keeps the tree of its first pass: the second partition pass
(commit 8f2a8f4: banks clocked 40 ps ahead, narrower leaf clusters) met
hold but missed setup by 164.8 ps on the bank array's read-select
broadcast (`runs/first_full_pass.rst`, section 2.3). Rebuilt with the
current flow, the partition's final DEF and views are byte-identical to
its first pass (`runs/top_tree_and_route.rst`, section 2).

**RTL freeze** is declared at commit 471ffe1. A later RTL change needs a
reason from a report, a review or a failing test.

The figures below name the run that gave each. "First pass" is the run
recorded in `runs/first_full_pass.rst` (flow of commit 2d199c6);
"partition sign-off" is `signoff run signoff/roi_quarter.toml --record` on
that pass, whose figures are in `runs/signoff.csv`; "signoff bench" is
`signoff run signoff/dongola_roi.toml --only lock,design,bench,coverage,mutants`
as `make ci` ran it in a clean clone of commit a87d104; the top's "second
pass" and "third pass" are the runs recorded in `runs/top_tree_and_route.rst`
(flow of commits 1c3e5e8 and 17509cd, and of commit 605b2ee at a placement
density of 0.75; 8 threads), its "fourth pass" the run recorded in
`runs/top_first_route.rst` (flow of commit 01eefbf, 8 threads), "top
sign-off" the `signoff run` of that pass recorded in `runs/top_signoff.rst`,
and its "fifth pass" the run recorded in `runs/top_fifth_pass.rst` (flow of
commit 9bc4c27, 8 threads).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, `roi_quarter`, routed | 0 | +6.0 ps | partition sign-off |
| Hold WNS at FF, `roi_quarter`, routed | 0 | -4.9 ps, one endpoint, **miss** | partition sign-off |
| Partition clock insertion at SS | 280 ps | 240.7 ps | partition sign-off |
| Partition clock skew | 100 ps | 51.8 ps | partition sign-off |
| Clock pin slew at TT, `roi_quarter` | 60 ps | 133.6 ps at 5 pins, **miss** | partition sign-off |
| Static IR drop, partition | 0.5% | 0.289% (2.02 mV) | partition sign-off |
| DRC, LVS (traced), equivalence, `roi_quarter` | clean | pass | partition sign-off |
| Hold buffers, `roi_quarter` | under 10% of cell area | 11.58%, **miss** | `flow/reports/area.tcl` on the first pass |
| SLVT share of cells | 35% at most | 0% (SLVT is not used) | `flow/reports/area.tcl` on the first pass |
| Partition starting utilization | 52% | 52.0% (54.2% final) | `flow/reports/area.tcl` on the first pass |
| Plain channels between partitions | 10 um at most | 8.016 um | floorplan of `dongola_roi` |
| Sustained throughput, `pixels_per_cycle` | 31.0 at least | 31.26 | signoff bench |
| Bench, coverage, mutants (top) | pass | pass; lines 99.3%, branches 98.6%, mutants 28 of 30 and 20 of 20 | signoff bench |
| Mutants (partition), with the partition bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | partition sign-off |
| Cells, all levels | about 110,000 | 122,497 synthesized (4 x 12,279 + 73,381) | `signoff run --only size` |
| Cells, top level (size check) | 42,000 (1.5 x 28,000) | 68,676, **miss** | `signoff run --only size` |
| Top clock insertion and skew, flat | 600 ps, 100 ps | 558.5 to 875.0 ps at SS over all sinks, skew 316.6 ps (275.9 ps at FF), **miss** | `make report-clocks`, routed fourth pass |
| Clock at the partitions' pins, SS | 230 ps | 363.2 to 427.7 ps, **miss** | `make report-clocks`, routed fourth pass |
| Flat setup WNS at SS, routed top | 0 | -381.5 ps (538 endpoints), **miss** | `make report-flat`, routed fourth pass |
| Flat hold WNS at FF, routed top | 0 | -132.4 ps (1,886 endpoints), **miss** | `make report-flat`, routed fourth pass |
| Detailed routing violations, top | 0 | 1,214 after 17 iterations, **miss** | top `detail_route`, fourth pass |
| Top setup and hold after tree repair | 0 | setup -16.4 ps, hold -5.1 ps, **miss** | top `cts_repair`, fifth pass |
| Top global routing overflow | 0 | 0 (7,462 in the fourth pass) | top `global_route`, fifth pass |
| Top setup and hold on the router's estimates | 0 | setup -9.2 ps in `clk`, hold -26.4 ps, **miss** (fourth pass: -357.5 ps, -234.4 ps) | top `global_route`, fifth pass |
| Top sign-off setup and hold, routed | 0 | setup -381.5 ps at SS, hold -123.7 ps at FF, **miss** | top sign-off |
| Static IR drop, top | 2.5% | 2.594% on VDD, **miss** | top sign-off |
| Top clock pin slew at TT, port skew | 60 ps, 50 ps | 320.0 ps, 95.6 ps, **miss** | top sign-off |

## Documents

| Document | File |
|---|---|
| Block specification (the plan, floorplan, clocking, budgets) | `doc/spec.rst` |
| Interface specification (ports, registers, behaviour) | `doc/interface.rst` |
| Floorplan, sizes and port budgets | `doc/floorplan.rst` |
| Design review table | `doc/design_review.rst` |
| Verification plan | `doc/verification.rst` |
| Protocol model | `doc/protocol_model.rst` |
| Run records and the runs table | `runs/` |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
with Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`), Verilator,
Icarus Verilog, KLayout (for GDS and pictures) and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` needs
`rumur` (Debian package), and runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the unit benches, the four-state reset simulation and its bad case, the partition's flow through placement with its checks, and `signoff run --early` on both levels |
| `make quarter`, `make top` | each level from synthesis to its final database, netlist, parasitics and GDS; the partition's abstract and one timing view per corner |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own reports (`make reports`: flat timing, clock latency and skew, clock slew, area) and the scan shift and four-state simulations on the final netlists |
| `make reports-fails`, `make own-fails`, `make check-bumps-fails`, `make bench-quarter-fails`, `make bench-row-zero-fails` | each own check on its bad input, which it must reject |
| `make model` | the Murphi models of the bank protocol and the issue pipeline |
| `make pictures` | the layout pictures under `runs/` |
| `make runs/dongola_roi_congestion.png` | the overflow map of a global routing that stopped, from its congestion report |

A stage reruns when the content of its inputs changes. `build/` is kept out
of the repository.

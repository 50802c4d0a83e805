# Dongola-ROI

Dongola-ROI is the multi-ROI readout scheduler and stream reassembler of the
logic die of a stacked machine-vision sensor. It takes one 8,192-pixel row
every 256 cycles as four 128-bit slice beats per cycle, keeps each row in one
of eight row banks, and sends every line of every active region of interest
on one of four 128-bit valid/ready streams, each line behind a header beat.
It is built in ASAP7 at 1.0 GHz as four column-quarter partitions
(`roi_quarter`) under a top level (`dongola_roi`), with 36
`fakeram_256x128` macros.

![dongola_roi, fifth pass: the four partitions (white outlines), the 36 macros (blue) and the clock nets on M4 and M5 (orange) and M6 and M7 (yellow)](runs/dongola_roi_small.png)

The routed pictures of both levels, with their signal wires, are
`runs/dongola_roi_routed.png` and `runs/roi_quarter_routed.png`
(`make pictures`).

## Status

The design is **not signed off**. The partition `roi_quarter` passes its
own sign-off: a whole `signoff run signoff/roi_quarter.toml --record` gave
SIGNOFF PASS with 27 checks passing, on its second closure
(`runs/partition_second_closure.rst`: read select held one-hot per bank,
banks clocked ahead of the registers, hold closed with 415 delay cells).
The top has not yet been built on these partition views.

The top level `dongola_roi` is in its fifth pass (`runs/top_fifth_pass.rst`),
routed to GDS with no router violation and signed off in five parts: 23
checks pass, DRC and traced LVS among them, and slack, clocks, electrical and IR drop fail by small
margins, each listed in `signoff/pending` (setup -57.1 ps at SS on 23
endpoints, hold -39.6 ps at FF in the functional mode and -50.7 ps in the
shift mode, port skew 72.5 ps, clock pin slew 121.7 ps at TT, 55 slew pins,
VSS drop 2.520% against 2.5%). Its band is 63.45 um high, since every
east-west wire between the band and the centre column crosses a column
edge below the partitions: global routing now leaves no overflow (7,462 in
the fourth pass), and detailed routing ended clean in 71 minutes (6 hours
and 1,214 violations before). Clock wires are bounded to 100 um, which
brought clock insertion to 479.5 to 644.9 ps at SS (558.5 to 875.0 ps
before) and passes the clock slew limit. The fourth pass's sign-off
(`runs/top_signoff.rst`) also found a table bit that the scan reorder had
rewired and registers that synthesis had merged; both are fixed, and
`equiv`, `rtl` and `gatesim` pass on the fifth pass.

Since the fifth pass, the top's core clock runs on a designed trunk from
the clock port to the four partition clock pins, with the top's own sinks
on leaf trees below taps matched to the partitions' registers (block
specification, section 13.1; `runs/top_clock_trunk.rst`). It has been
judged after the clock tree and at global routing only, not routed in
detail. With clock wires estimated on the layers that the router gives
them (trial a3, commit 6fea27f), after the tree the partition pins arrive
at 266.6 to 268.1 ps and every sink within 440.3 to 512.3 ps at SS
(71.9 ps). At the end of global routing, on the router's estimate, the
pins arrive at 263.7 to 271.8 ps (8.1 ps apart) with about 19 ps of slew,
the sinks within 437.5 to 525.4 ps (87.9 ps, against 100 ps and 80 ps
planned), and 4 clock pins remain over the 70 ps clock-path limit; those
pins and the planned skew are open.
The clock rows of the table below still show the routed fifth pass.

The top's scan chains are now split by clock (`runs/scan_split.rst`): the
`pclk` flops form chain 7 alone, the `clk` flops and the partitions'
chains share chains 0 to 6, every chain ends on a flop that its own
domain's reset clears, and `scan_out` is held low outside test mode. Run
from the fifth pass's netlist through the repair after the clock tree, this
leaves no scan path between the clocks and no lockup latch at the top,
setup and hold meet after that repair on placement estimates, and the
four-state check passes unchanged on the placed netlist. The routed figures in this
section are still those of the fifth pass.

The partition's read select is now one register per bank and extractor,
loaded one-hot in the same cycle (commit df61dcb, an RTL change after
freeze whose reason is the second partition pass's 164.8 ps setup miss on
the read select, `runs/first_full_pass.rst`, section 2.3). Throughput,
coverage and mutants are unchanged.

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
threads).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS, `roi_quarter`, routed | 0 | +11.5 ps | partition second closure |
| Hold WNS at FF, `roi_quarter`, routed | 0 | +4.9 ps, both modes | partition second closure |
| Partition clock insertion at SS | 280 ps | 251.1 ps (mean) | partition second closure |
| Partition clock skew | 100 ps | 32.7 ps (registers); 67.6 ps at SS with the banks, flat | partition second closure; `make report-clocks` with the fifth pass's top |
| Clock pin slew at TT, `roi_quarter` | 60 ps | 45.4 ps | partition second closure |
| Static IR drop, partition | 0.5% | 0.160% (1.12 mV, VSS) | partition second closure |
| DRC, LVS (traced), equivalence, `roi_quarter` | clean | pass | partition second closure |
| DRC, LVS (traced), equivalence, `dongola_roi` | clean | pass (DRC on 357 of 1,785 windows) | top sign-off, fifth pass |
| Scan flush of the final netlists, both levels | every chain | 8 top chains of 4,681 and 4,682 flops, 0 errors | `make OWN_SCAN_STAGE=final own-scan-top`, fifth pass |
| Top scan chains | `clk` chains within 10%, no change of clock, ends cleared by reset | 7 `clk` chains of 5,198 and 5,199 flops (0.0% apart), `pclk` chain of 1,060, no lockup latch | `make check-floorplan-dongola_roi`, scan split run |
| Scan flush, chains split by clock | every chain | shift of all 8 chains without error; 824 capture errors on `table0` flops fed from `pclk`, **open** | `make own-scan-top` on the tree netlist of `build/s6` |
| Four-state reset check, top | `scan_out` and control outputs known | pass, 0 unknown (fifth pass: 876 errors on `scan_out`) | `make own-xcheck-netlist` on the scan split run's placed netlist |
| Hold buffers, `roi_quarter` | under 10% of cell area | 2.08% (415 cells; 11.58% in the first pass) | `make report-area`, partition second closure |
| SLVT share of cells | 35% at most | 0% (SLVT is not used) | `flow/reports/area.tcl` on the first pass |
| Partition starting utilization | 52% | 51.4% (52.6% final) on the same outline, 10,292 cells after synthesis (12,279 in the first pass) | `make report-area`, partition second closure |
| Plain channels between partitions | 10 um at most | 8.016 um | floorplan of `dongola_roi` |
| Sustained throughput, `pixels_per_cycle` | 31.0 at least | 31.26 | signoff bench |
| Bench, coverage, mutants (top) | pass | pass; lines 99.3%, branches 98.6%, mutants 28 of 30 and 20 of 20 | signoff bench |
| Mutants (partition), with the partition bench | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | partition second closure |
| Cells, all levels | about 110,000 | 122,497 synthesized (4 x 12,279 + 73,381) | `signoff run --only size` |
| Cells, top level (size check) | 42,000 (1.5 x 28,000) | 68,676, **miss** | `signoff run --only size` |
| Top clock insertion and skew, flat | 600 ps, 100 ps | 479.5 to 644.9 ps at SS over all sinks, skew 165.4 ps (115.9 ps at FF), **miss** | `make report-clocks`, fifth pass |
| Clock at the partitions' pins, SS | 230 ps | 319.2 to 393.0 ps, **miss** | `make report-clocks`, fifth pass |
| Flat setup WNS at SS, routed top | 0 | -57.1 ps (23 endpoints), **miss** | `make report-flat`, fifth pass |
| Flat hold WNS at FF, routed top | 0 | -64.6 ps (795 endpoints), **miss** | `make report-flat`, fifth pass |
| Detailed routing violations, top | 0 | 0 after 8 iterations | top `detail_route`, fifth pass |
| Top setup and hold after tree repair | 0 | setup -16.4 ps, hold -5.1 ps, **miss** | top `cts_repair`, fifth pass |
| Top setup and hold after tree repair, chains split by clock | 0 | setup +5.8 ps, hold 0.0 ps (placement estimates) | top `cts_repair`, scan split run |
| Top global routing overflow | 0 | 0 (7,462 in the fourth pass) | top `global_route`, fifth pass |
| Top setup and hold on the router's estimates | 0 | setup -9.2 ps in `clk`, hold -26.4 ps, **miss** (fourth pass: -357.5 ps, -234.4 ps) | top `global_route`, fifth pass |
| Top sign-off setup and hold, routed | 0 | setup -57.1 ps at SS, hold -39.6 ps at FF (-50.7 ps in shift), **miss** | top sign-off, fifth pass |
| Static IR drop, top | 2.5% | VSS 2.520%, **miss**; VDD 2.324% (VSS 1.943%, VDD 1.952% on that database with the current grid, `runs/top_ir_drop.rst`) | top sign-off, fifth pass; `signoff run --only ir` on the trial |
| Top clock pin slew at TT, port skew | 60 ps, 50 ps | 121.7 ps, 72.5 ps, **miss** | top sign-off, fifth pass |
| Top clock-path slew against the constraints | 320 ps | 153.6 ps at FF, 67.8 ps at SS | `make report-slew`, fifth pass |
| Hold buffers, top | under 10% of cell area | 4.59% | `flow/reports/area.tcl`, fifth pass |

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

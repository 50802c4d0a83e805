# Dongola-ROI

Dongola-ROI is the multi-ROI readout scheduler and stream reassembler of the
logic die of a stacked machine-vision sensor. It takes one 8,192-pixel row
every 256 cycles as four 128-bit slice beats per cycle, keeps each row in one
of eight row banks, and sends every line of every active region of interest
on one of four 128-bit valid/ready streams, each line behind a header beat.
It is built in ASAP7 at 1.0 GHz as four column-quarter partitions
(`roi_quarter`) under a top level (`dongola_roi`), with 36
`fakeram_256x128` macros.

![Placed partition roi_quarter](runs/roi_quarter_placed.png)

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan. The clock tree, routing, GDS and the
full sign-off run have not been made yet, so the clock, hold, power and IR
targets are not measured. Both levels meet the placement timing goal in
their last runs, the top by a margin that one placement does not settle. `signoff/pending` lists the size of the top, the one
sign-off check that has been run and missed. The RTL is not frozen.

The figures below name the run that gave each. `signoff bench` is
`signoff run signoff/dongola_roi.toml --only lock,design,bench,coverage,mutants`
as `make ci` ran it in a clean clone of commit 21421e4, and the placement
figures are from the run record `runs/first_placement.rst` (ideal clocks,
wires estimated from placement).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS at SS after placement, `roi_quarter` | -50 ps (placement goal) | +109.3 ps | first placement |
| Setup WNS at SS after placement, `dongola_roi` | -50 ps (placement goal) | -32.2 ps, TNS -70.4 ps over 3 endpoints; one placement, which varies widely from run to run | `runs/rtl_timing.rst` |
| Sustained throughput, `FIGURE pixels_per_cycle` | 31.0 at least | 31.26 | signoff bench |
| Bench, coverage, mutants | pass | pass (12 of 12 runs, lines and branches over 90%, mutant bars met) | signoff bench |
| Partition starting utilization | 52% | 52.0% | floorplan of `roi_quarter` |
| Plain channels between partitions | 10 um at most | 8.016 um | floorplan of `dongola_roi` |
| SLVT share of cells | 35% at most | 0% (SLVT is not used) | synthesis and repair settings |
| Cells, all levels | about 110,000 | 122,497 synthesized (4 x 12,279 + 73,381) | `signoff run --only size` |
| Cells, top level (size check) | 42,000 (1.5 x 28,000) | 68,676, **miss** | `signoff run --only size` |
| Clock insertion delay | 600 ps at most | not measured, no clock tree | |
| Clock skew, core domain | 100 ps at most | not measured, no clock tree | |
| Hold at FF, hold buffers | met, under 10% of cell area | not measured, no clock tree | |
| Static IR drop | 0.5% partition, 2.5% top | not measured | |
| DRC, LVS | clean | not run, no GDS | |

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
with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` needs `rumur` (Debian package), and runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench` with mutants, the partition's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check and its bad-input case |
| `make quarter`, `make top` | synthesis, floorplan, power grid, scan and placement of each level |
| `make model` | the Murphi models of the bank protocol and the issue pipeline |
| `make pictures` | the layout pictures under `runs/` |

A stage reruns when the content of its inputs changes. `build/` is kept out
of the repository.

# ==========================================================================
# roi_quarter.toml : sign-off configuration of the column-quarter partition
# ==========================================================================

include = "signoff/roi_quarter.limits.toml"
design  = "designs/roi_quarter.json"

# The partition's bench drives its ports against a model of its own. The
# top-level bench cannot see extra bank writes outside every window, lanes
# outside rd_mask, or the partition's own reset, and a release counts only
# the design's own bench.

[files]
synth = "build/roi_quarter/synth.v"
odb   = "build/roi_quarter/final.odb"
gds   = "build/roi_quarter/final.gds"

# row banks, simulated by the project's overwrite model
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/roi_quarter_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/roi_quarter_shift.sdc"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low and leaves scan_in open"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain leaves the partition through a lockup latch, which holds its last bit for half a cycle"

# ==========================================================================
# port budgets, the quarter's share of each boundary path
# ==========================================================================

# A scan output leaves on the falling edge through its lockup latch, and
# the top's next scan flop keeps 300 ps of the half cycle after it.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3]

# Each functional port faces a station register of the top: the top keeps
# 500 ps of the cycle on its side, and at least 20 ps of clock-to-output.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.5]
output_ns = [0.0, 0.5]

# Scan shift at 10 ns, 40% of the period outside each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 4.0]
output_ns = [0.0, 4.0]

# Every port is driven by, or loads, a cell of the top's station.
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

# ==========================================================================
# dongola_roi.toml : sign-off configuration of the Dongola-ROI top level
# ==========================================================================

include = "signoff/dongola_roi.limits.toml"
design  = "designs/dongola_roi.json"

# Views of the hardened quarter; -D quarter=... points them at another build.
[vars]
quarter = "build/roi_quarter"

[files]
synth = "build/dongola_roi/synth.v"
odb   = "build/dongola_roi/final.odb"
gds   = "build/dongola_roi/final.gds"

# stream buffers, and the banks inside each quarter
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the column-quarter partition, hardened at its own level
[[macro]]
name  = "roi_quarter"
lef   = "$quarter/roi_quarter.lef"
gds   = "$quarter/final.gds"
lib   = { slow = "$quarter/roi_quarter_slow.lib", typical = "$quarter/roi_quarter_typical.lib", fast = "$quarter/roi_quarter_fast.lib" }

# modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/dongola_roi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dongola_roi_shift.sdc"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low and leaves scan_in open"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a chain passes a lockup latch wherever it changes clock, which holds its bit for half a cycle"

# ==========================================================================
# clock-domain crossings
# ==========================================================================

# In test mode both reset synchronisers are bypassed by a mux, so the raw
# resets reach the registers in the shift mode.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronisers, as scan needs; reset is held inactive while shifting"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchroniser of its own domain"

# commit handshake, four-phase
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb/commit_req*"]
reason = "the commit request is a level held until acknowledged, synchronised into clk by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_scheduler/u_commit/commit_ack*"]
reason = "the commit acknowledge is a level held until the request falls, synchronised into pclk by two flops"

# error and frame counters
[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing/gray_c*"]
reason = "each counter steps by at most one per clk cycle and crosses in Gray code, so one bit changes at a time"

# staged table
[[crossing]]
scheme = "qualified"
from   = ["u_apb/g_entry*", "u_apb/stage_table*"]
reason = "the staged table is written only while no commit runs, and the core copies it under the synchronised commit request, so it is stable when sampled"

# ==========================================================================
# ports beyond the specification's budgets
# ==========================================================================

# A chain ends in a lockup latch, which changes on the falling edge, so the
# tester keeps 300 ps of the half cycle after it.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

# Scan shift at 10 ns, 40% of the period outside each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# board drivers and loads
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

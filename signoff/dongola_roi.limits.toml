kind = "block"
kit = "asap7"
cells = 140000                 # twice the corrected 70,000

[limits]
ir_drop_pct = 2.5              # top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0 # the macro model carries no power

# clocks, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets, functional
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "row_hold"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained workload, four streams
[[goal]]
figure = "bench_pixels_per_cycle"
min = 31.0

# outline at RTL freeze, from the quarters at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 180000

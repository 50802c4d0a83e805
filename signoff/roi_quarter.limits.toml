kind = "block"
kit = "asap7"
cells = 25000                  # twice the corrected 12,300

[limits]
ir_drop_pct = 0.5              # quarter share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0 # the macro model carries no power

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26500

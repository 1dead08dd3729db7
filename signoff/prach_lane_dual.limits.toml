# PRACH lane with two complex multipliers: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 31,000 cells (26,000 with one multiplier, and about 5,000 for the second
# multiplier and its reference table)
cells = 62000

[limits]
# The 3% static drop of each rail is shared: 1.0% inside the lane, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.4, fakeram_256x64 = 1.5 }

# Functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.02713]

[[timing.clock]]
name = "fh_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift: one clock on every clock port
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline fixed at the derivative's RTL freeze: 144.342 x 115.560 um, sized at 53% utilization at
# placement start
[[goal]]
figure = "die_area_um2"
min = 16679
max = 16681

[[goal]]
figure = "die_width_um"
min = 144.34
max = 144.35

# PRACH lane: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the lane estimate of 26,000 cells
cells = 52000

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

# Outline fixed at RTL freeze: 138.294 x 111.240 um, sized at 53% utilization at placement start
[[goal]]
figure = "die_area_um2"
min = 15383
max = 15385

[[goal]]
figure = "die_width_um"
min = 138.29
max = 138.30

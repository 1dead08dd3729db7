# PRACH top over lanes with two complex multipliers: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the top's own estimate of 16,000 cells
cells = 32000

[limits]
# The 3% static drop of each rail is shared: 2.0% at the top, 1.0% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.4 }

# Functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.02713]

[[timing.clock]]
name = ["fh_clk0", "fh_clk1"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# North: tone ingress on the lane's fronthaul clock
[[timing.port]]
name = ["tone_data", "tone_valid", "tone_last"]
modes = ["func"]
input_ns = [0.0, 1.15]

# West in, east out: pass-through bus
[[timing.port]]
name = ["pt_in_data", "pt_in_valid"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["pt_out_data", "pt_out_valid"]
modes = ["func"]
output_ns = [0.0, 0.5]

# South: descriptors; the ready takes the south edge's output budget
[[timing.port]]
name = ["desc_data", "desc_valid"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["desc_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]

# South: reports; the ready takes the south edge's input budget
[[timing.port]]
name = ["rpt_data", "rpt_valid"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 0.36]

# South: frame strobe
[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.32]

# South: register ring
[[timing.port]]
name = ["ring_in_data", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Every port, every mode: outside driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput with two multipliers a lane: mean cycles between 1,024-point correlations of a lane,
# from the workload run
[[goal]]
figure = "bench_corr_cycles"
max = 5400

# Outline fixed at the derivative's RTL freeze: 619.380 x 343.170 um (1.80:1), two rows of four
# lanes around the spine
[[goal]]
figure = "die_area_um2"
min = 212551
max = 212554

[[goal]]
figure = "die_width_um"
min = 619.37
max = 619.39

# PRACH top over lanes with two multipliers: the implementation's configuration

include = ["signoff/prach_top_dual.limits.toml", "signoff/prach_top_dual_power.toml"]
design = "designs/prach_top_dual.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/prach_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top_shift.sdc"]

[files]
synth = "build/flow/top_dual/synth/synth.v"
def = "build/flow/top_dual/final.def"
gds = "build/flow/top_dual/final.gds"

[[macro]]
name = "fakeram_256x128"

# The lane's scratch banks, which the top sees inside each lane
[[macro]]
name = "fakeram_256x64"

# The lane, hardened once and placed eight times
[[macro]]
name = "prach_lane_dual"
lef = "build/flow/lane_dual/prach_lane_dual.lef"
gds = "build/flow/lane_dual/final.gds"
lib = { slow = "build/flow/lane_dual/prach_lane_dual_ss.lib", typical = "build/flow/lane_dual/prach_lane_dual_tt.lib", fast = "build/flow/lane_dual/prach_lane_dual_ff.lib" }

# Scan ports carry chain data only in shift mode; in functional mode they keep 100 ps outside
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

# Shift mode: 3 ns of the 10 ns scan_clk period outside the chip's edge, on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Reset synchronizers and the register bridge
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fh_rst0_n", "fh_rst1_n", "ring_rst_n"]
reason = "outside pins, asserted asynchronously and released through the root reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.top_core_rst_n"]
modes = ["func"]
reason = "the core reset reaches the ring side of the register bridge only through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.request", "u_regs.u_bridge.acknowledge"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_write", "u_regs.u_bridge.held_address", "u_regs.u_bridge.held_data", "u_regs.u_bridge.read_hold"]
reason = "held request and read data of the register handshake, taken behind the synchronized level"

# Scan is added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "prach_lane_dual/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chain segments are put in after synthesis and stitched after global placement, which rewires the first lane's scan inputs of each chain; a lane reads them only with scan_en high"

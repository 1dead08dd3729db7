# PRACH lane with two multipliers: the implementation's configuration

include = "signoff/prach_lane_dual.limits.toml"
design = "designs/prach_lane_dual.json"

[[mode]]
name = "func"
sdc = ["constraints/prach_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_lane_shift.sdc"]

[files]
synth = "build/flow/lane_dual/synth/synth.v"
def = "build/flow/lane_dual/final.def"
gds = "build/flow/lane_dual/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Port budgets, from the top's wire lengths (derived in constraints/prach_lane_func.sdc)
[[timing.port]]
name = ["cmd_valid", "cmd_op", "cmd_data", "core_rst_n", "lane_id"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["evt_valid", "evt_op", "evt_data", "evt_exp_valid", "evt_exp", "prof_valid", "prof_data"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["ing_data", "ing_valid", "ing_last", "fh_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in_data", "ring_in_frame", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Scan ports carry chain data only in shift mode; in functional mode they keep half a period
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Shift mode: 3 ns of the 10 ns scan_clk period outside the lane, on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock-domain crossings of the ingress FIFO and the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray"]
reason = "the ingress FIFO's Gray pointers, one bit changing a word"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.overflow_toggle"]
reason = "overflow toggle of the fronthaul side, counted in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].word"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "tied at the top, so the ring side reads a constant"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_address", "u_reg_bridge.held_data", "u_reg_bridge.read_hold"]
reason = "held request and read data of the register handshake, taken behind the synchronized level"

[[crossing]]
scheme = "reset"
from = ["fh_rst_lane_n", "u_ingress_fifo.read_rst_n", "core_rst_lane_n"]
modes = ["func"]
reason = "each side's reset reaches the other side only through a reset synchronizer"

# Scan is added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's root multiplexers put scan_clk on the lane's clock ports, so the lane reads no test select"

# A lane whose decompressor ignores the FIFO's abort during a fronthaul reset must fail the
# resets run
[[fault]]
patch = "tests/faults/fh_abort_ignored.patch"
fails = "bench:run/test=resets"
release = true

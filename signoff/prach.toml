include = "signoff/prach.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/prach.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the scan_out gates are added after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives each domain's reset straight from its pin, bypassing the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_ack", "u_ring_node.ring_new_set", "u_config_sync.core_request"]
reason = "request, acknowledge and new-set flags of the configuration transfer, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.g_counter*.gray"]
reason = "the four event counters cross to the ring node as Gray code, one bit changing per count; a core reset clears every bit at once, and a read within 4 ring_clk cycles of either edge of a core reset may return any value"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_set"]
reason = "the hold register is loaded at the ring_clk edge at which the acknowledge rises and keeps its value for at least one ring_clk period (10 ns) after it, and the core loads it on the synchronized acknowledge within 3.3 ns of that edge; a ring reset that falls just before that edge can tear it, because the reset reaches the registers at no timed edge (mended in release 1.5)"

# The chip feeds the block from its bump array: a bump on every fourth M9 strap of each net (43.2 um apart)
# and every 50 um along it. Each bump is taken as one point on the strap below it.
[power]
workload = "test=workload"
sources.VDD = [["M9", 7.76, 25.0], ["M9", 50.96, 25.0], ["M9", 94.16, 25.0], ["M9", 137.36, 25.0], ["M9", 180.56, 25.0], ["M9", 223.76, 25.0], ["M9", 7.76, 75.0], ["M9", 50.96, 75.0], ["M9", 94.16, 75.0], ["M9", 137.36, 75.0], ["M9", 180.56, 75.0], ["M9", 223.76, 75.0], ["M9", 7.76, 125.0], ["M9", 50.96, 125.0], ["M9", 94.16, 125.0], ["M9", 137.36, 125.0], ["M9", 180.56, 125.0], ["M9", 223.76, 125.0], ["M9", 7.76, 175.0], ["M9", 50.96, 175.0], ["M9", 94.16, 175.0], ["M9", 137.36, 175.0], ["M9", 180.56, 175.0], ["M9", 223.76, 175.0]]
sources.VSS = [["M9", 25.76, 25.0], ["M9", 68.96, 25.0], ["M9", 112.16, 25.0], ["M9", 155.36, 25.0], ["M9", 198.56, 25.0], ["M9", 241.76, 25.0], ["M9", 25.76, 75.0], ["M9", 68.96, 75.0], ["M9", 112.16, 75.0], ["M9", 155.36, 75.0], ["M9", 198.56, 75.0], ["M9", 241.76, 75.0], ["M9", 25.76, 125.0], ["M9", 68.96, 125.0], ["M9", 112.16, 125.0], ["M9", 155.36, 125.0], ["M9", 198.56, 125.0], ["M9", 241.76, 125.0], ["M9", 25.76, 175.0], ["M9", 68.96, 175.0], ["M9", 112.16, 175.0], ["M9", 155.36, 175.0], ["M9", 198.56, 175.0], ["M9", 241.76, 175.0]]

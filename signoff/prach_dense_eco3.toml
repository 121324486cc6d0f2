include = "signoff/prach_dense.limits.toml"
name = "prach_dense_eco3"
design = "$eco3/design.json"

# The function is release 1.5's: release 1.4's copy with this change's patch, as make eco3-source writes it
[vars]
eco3 = "build/eco3"
eco2 = "build/eco2"

# The ECO layout, built from the routed layout of release 1.4 by make eco3-layout eco3-gds
[files]
synth = "$eco3/synth/prach.v"
def = "$eco3/flow/final.def"
gds = "$eco3/flow/final.gds"

# What the ECO keeps from the routed layout of release 1.4 that make eco2-layout builds
# The change is metal-only and uses no spare: every cell keeps its master, name and place, fill included, and only
# the layers of the mask list (runs/40_eco3.rst) carry new or removed shapes. Every layer above them stays as it was.
[frozen]
start = "$eco2/flow/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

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
reason = "each reset pin is sampled by the first stage of its own two-stage synchronizer, which takes the assertion and the release at a clock edge"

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
reason = "the four event counters cross to the ring node as Gray code, one bit changing per count; a core reset clears every bit at one core_clk edge, and a read within 4 ring_clk cycles of either edge of a core reset may return any value"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_set"]
reason = "the hold register is loaded at the ring_clk edge at which the acknowledge rises and keeps its value for at least one ring_clk period (10 ns) after it; the core loads it on the synchronized acknowledge, at most the 813.8 ps crossing bound and three core_clk cycles (3.3 ns) after that edge"

# The chip feeds the derivative from the same bump array as release 1.0: a bump on every fourth M9 strap of each net
# (43.2 um apart) and every 50 um along it, anchored at the die's south-west corner. The smaller die still holds six
# columns and four rows of each rail's bumps (doc/floorplan.rst, derivative). Each bump is one point on the strap below.
[power]
workload = "test=workload"
sources.VDD = [["M9", 7.76, 25.0], ["M9", 50.96, 25.0], ["M9", 94.16, 25.0], ["M9", 137.36, 25.0], ["M9", 180.56, 25.0], ["M9", 223.76, 25.0], ["M9", 7.76, 75.0], ["M9", 50.96, 75.0], ["M9", 94.16, 75.0], ["M9", 137.36, 75.0], ["M9", 180.56, 75.0], ["M9", 223.76, 75.0], ["M9", 7.76, 125.0], ["M9", 50.96, 125.0], ["M9", 94.16, 125.0], ["M9", 137.36, 125.0], ["M9", 180.56, 125.0], ["M9", 223.76, 125.0], ["M9", 7.76, 175.0], ["M9", 50.96, 175.0], ["M9", 94.16, 175.0], ["M9", 137.36, 175.0], ["M9", 180.56, 175.0], ["M9", 223.76, 175.0]]
sources.VSS = [["M9", 25.76, 25.0], ["M9", 68.96, 25.0], ["M9", 112.16, 25.0], ["M9", 155.36, 25.0], ["M9", 198.56, 25.0], ["M9", 241.76, 25.0], ["M9", 25.76, 75.0], ["M9", 68.96, 75.0], ["M9", 112.16, 75.0], ["M9", 155.36, 75.0], ["M9", 198.56, 75.0], ["M9", 241.76, 75.0], ["M9", 25.76, 125.0], ["M9", 68.96, 125.0], ["M9", 112.16, 125.0], ["M9", 155.36, 125.0], ["M9", 198.56, 125.0], ["M9", 241.76, 125.0], ["M9", 25.76, 175.0], ["M9", 68.96, 175.0], ["M9", 112.16, 175.0], ["M9", 155.36, 175.0], ["M9", 198.56, 175.0], ["M9", 241.76, 175.0]]

# The derivative's outline, sized by the floorplan script at 64% starting utilization and kept through floorplan
# trials 1 to 3 (runs/30_dense_floorplan.rst): core 242.676 x 186.570 um, die with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
min = 47110
max = 47190

# The ECO's own bounds, derived in runs/40_eco3.rst
# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose wiring the change redraws: each reset pin's net, which loses the two clear pins and gains the first
# stage's data pin, and the tie nets of the four flip-flops, which gain the clear pins or lose the data pin
[[goal]]
figure = "nets_rerouted"
max = 4

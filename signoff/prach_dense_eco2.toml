include = "signoff/prach_dense.limits.toml"
name = "prach_dense_eco2"
design = "$eco2/design.json"

# The function is release 1.4's: release 1.1's copy with this change's patches, as make eco2-source writes it
[vars]
eco2 = "build/eco2"
dense = "build/dense"

# The ECO layout, built from the routed derivative of release 1.3 by make eco2-layout eco2-gds
[files]
synth = "$eco2/synth/prach.v"
def = "$eco2/flow/final.def"
gds = "$eco2/flow/final.gds"

# What the ECO keeps from the routed derivative of release 1.3 that make dense-layout builds
# The change is metal-only: every cell keeps its master, name and place, fill included, and only the layers of the
# mask list (M1, V1, M2, V2 and M3, runs/36_eco2.rst) carry new or removed shapes. Every layer above them stays
# as it was, wires, vias and supply straps alike.
[frozen]
start = "$dense/final.def"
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

# The ECO's own bounds, derived in runs/36_eco2.rst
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

# The nets whose wiring the change redraws: 14 new nets, 9 nets that gain pins (the mask, the end strobe, the
# buffer select and the old next values), 6 tie nets that lose pins, and 4 next-value nets that lose the register
[[goal]]
figure = "nets_rerouted"
max = 33

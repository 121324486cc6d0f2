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
reason = "the four event counters cross to the ring node as Gray code, one bit changing per count"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_set"]
reason = "the hold register is stable from before the acknowledge rises until the request falls, and the core loads it only on the synchronized acknowledge"

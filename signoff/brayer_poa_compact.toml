# The compact derivative of release 1.1: the same design, constraints and bench as brayer_poa,
# laid out on the compact outline by make OUTLINE=compact into build/compact/.
include = "signoff/brayer_poa_compact.limits.toml"
design = "design.json"

[files]
synth = "build/synth/brayer_poa.v"
def = "build/compact/flow/13_drc_eco.def"
gds = "build/compact/flow/13_drc_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_compact/brayer_poa_compact.lef"
built = "build/compact/handoff/brayer_poa_compact.lef"

[[rebuilt]]
committed = "views_compact/brayer_poa_compact_*.lib"
built = "build/compact/handoff/brayer_poa_compact_*.lib"

[[rebuilt]]
committed = "views_compact/brayer_poa_compact_*.sdc"
built = "build/compact/handoff/brayer_poa_compact_*.sdc"

[[rebuilt]]
committed = "views_compact/leakage.txt"
built = "build/compact/handoff/leakage.txt"

[[rebuilt]]
committed = "views_compact/pins.txt"
built = "build/compact/handoff/pins.txt"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_en"]
stage = "layout"
reason = "scan flops, their chains and the scan_out gates are added in layout"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_csr_n"]
modes = ["shift"]
reason = "in test mode the reset ports are test inputs: the test bypass of each reset synchronizer passes them to the logic, and the shift constraints time them to clk like every other input"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released by a two-stage synchronizer on their own clocks; test_mode is low, so the bypass arm from the port is a constant"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk registers to the clk_csr registers"

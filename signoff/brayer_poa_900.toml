# The 900 MHz speed grade of release 1.2: the same RTL and bench as brayer_poa, synthesized and laid
# out at the grade's clock on the outline fixed at the RTL freeze by make GRADE=900 into build/900/.
include = "signoff/brayer_poa_900.limits.toml"
design = "design_900.json"

[files]
synth = "build/900/synth/brayer_poa.v"
def = "build/900/flow/13_drc_eco.def"
gds = "build/900/flow/13_drc_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_900/brayer_poa_900.lef"
built = "build/900/handoff/brayer_poa_900.lef"

[[rebuilt]]
committed = "views_900/brayer_poa_900_*.lib"
built = "build/900/handoff/brayer_poa_900_*.lib"

[[rebuilt]]
committed = "views_900/brayer_poa_900_*.sdc"
built = "build/900/handoff/brayer_poa_900_*.sdc"

[[rebuilt]]
committed = "views_900/leakage.txt"
built = "build/900/handoff/leakage.txt"

[[rebuilt]]
committed = "views_900/pins.txt"
built = "build/900/handoff/pins.txt"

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

include = "signoff/brayer_poa_l40.limits.toml"
design = "design_l40.json"

# Derivative L40 of release 1.6: 40 lanes, ten macros, with stepping B0's function (revision 3)
# and flow, on its own outline (make LANES=40).
[files]
synth = "build/l40/synth/brayer_poa.v"
def = "build/l40/flow/clock_vt.def"
gds = "build/l40/flow/clock_vt.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_l40/brayer_poa.lef"
built = "build/l40/handoff/brayer_poa.lef"

[[rebuilt]]
committed = "views_l40/brayer_poa_*.lib"
built = "build/l40/handoff/brayer_poa_*.lib"

[[rebuilt]]
committed = "views_l40/brayer_poa_*.sdc"
built = "build/l40/handoff/brayer_poa_*.sdc"

[[rebuilt]]
committed = "views_l40/leakage.txt"
built = "build/l40/handoff/leakage.txt"

[[rebuilt]]
committed = "views_l40/pins.txt"
built = "build/l40/handoff/pins.txt"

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

# Datapath cases: lane, prefix network, realignment and score saturation windows that the locked
# cases leave out at 40 lanes, and windows aimed at the survivors of the derivative's mutant draws
# (tests/cases/l40_datapath_*, written by model/gen_l40_cases.py)
[[extra_bench]]
top = "brayer_poa_tb"
files = ["build/l40/src/tb/brayer_poa_tb.sv"]
plusargs = ["+test=saturation +cases=tests/cases/l40_datapath_lanes", "+test=saturation +cases=tests/cases/l40_datapath_scores", "+test=saturation +cases=tests/cases/l40_datapath_probes"]

# Stress runs: AXI4-Lite requests offered while responses are held back, SCORING written with
# every byte strobe pattern, and consensus stalls of 2,000 to 4,000 cycles at headers, inside
# packets and at last beats (tb/brayer_poa_stress_tb.sv, on the 40-lane cases)
[[extra_bench]]
top = "brayer_poa_stress_tb"
files = ["build/l40/src/tb/brayer_poa_stress_tb.sv"]
plusargs = ["+test=port +cases=tests/cases/l40", "+test=stall +case=workload +cases=tests/cases/l40", "+test=stall +case=random +cases=tests/cases/l40", "+test=stall +case=lengths +cases=tests/cases/l40"]

include = "signoff/brayer_poa.limits.toml"
design = "design_rev3.json"

# Stepping B0 of release 1.5: revision 3's function (its RTL and ID) built again from synthesis as
# a new full-layer database on the frozen outline, with release 1.2's pin order and the spare cells
# of release 1.4's plan (make STEPPING=b0), after the clock insertion ECO (flow/b0/clock_vt.tcl).
[files]
synth = "build/b0/synth/brayer_poa.v"
def = "build/b0/flow/clock_vt.def"
gds = "build/b0/flow/clock_vt.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_b0/brayer_poa.lef"
built = "build/b0/handoff/brayer_poa.lef"

[[rebuilt]]
committed = "views_b0/brayer_poa_*.lib"
built = "build/b0/handoff/brayer_poa_*.lib"

[[rebuilt]]
committed = "views_b0/brayer_poa_*.sdc"
built = "build/b0/handoff/brayer_poa_*.sdc"

[[rebuilt]]
committed = "views_b0/leakage.txt"
built = "build/b0/handoff/leakage.txt"

[[rebuilt]]
committed = "views_b0/pins.txt"
built = "build/b0/handoff/pins.txt"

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
# cases leave out (tests/cases/datapath_*, written by model/gen_datapath_cases.py)
[[extra_bench]]
top = "brayer_poa_tb"
files = ["build/rev3/src/tb/brayer_poa_tb.sv"]
plusargs = ["+test=saturation +cases=tests/cases/datapath_lanes", "+test=saturation +cases=tests/cases/datapath_scores"]

# Stress runs: AXI4-Lite requests offered while responses are held back, SCORING written with
# every byte strobe pattern, and consensus stalls of 2,000 to 4,000 cycles at headers, inside
# packets and at last beats (tb/brayer_poa_stress_tb.sv, on the cases in tests/cases)
[[extra_bench]]
top = "brayer_poa_stress_tb"
files = ["build/rev3/src/tb/brayer_poa_stress_tb.sv"]
plusargs = ["+test=port", "+test=stall +case=workload", "+test=stall +case=random", "+test=stall +case=lengths"]

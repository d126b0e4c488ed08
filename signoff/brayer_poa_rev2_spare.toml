include = "signoff/brayer_poa.limits.toml"
design = "design_rev2.json"

[files]
synth = "build/rev2/synth/brayer_poa.v"
def = "build/spare/flow/spare_3_v1.def"
gds = "build/spare/flow/spare_3_v1.gds"

# The spare-cell base (release 1.4) adds spare cells to revision 2's final database in free sites.
# The spares, their tie nets and the new fill are named spare_*. The fill that the spares displaced
# (listed by the placement stage in build/spare/flow/spare_1_place_fill_removed.txt and by the V1
# stage in spare_3_v1_fill_removed.txt) needs no entry: the check counts no fill cell as a change,
# and fails on an except name that matches none.
[frozen]
start = "build/rev2/flow/eco_7_v1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are added in free sites (placement); each spare flop has its clock pin tied low, so no tree cell, sink or clocked register of the start changes (clock_tree); the spares drive nothing, so no output, register or port of the start changes function (logic); no start cell moves"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_spare/brayer_poa.lef"
built = "build/spare/handoff/brayer_poa.lef"

[[rebuilt]]
committed = "views_spare/brayer_poa_*.lib"
built = "build/spare/handoff/brayer_poa_*.lib"

[[rebuilt]]
committed = "views_spare/brayer_poa_*.sdc"
built = "build/spare/handoff/brayer_poa_*.sdc"

[[rebuilt]]
committed = "views_spare/leakage.txt"
built = "build/spare/handoff/leakage.txt"

[[rebuilt]]
committed = "views_spare/pins.txt"
built = "build/spare/handoff/pins.txt"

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
files = ["build/rev2/src/tb/brayer_poa_tb.sv"]
plusargs = ["+test=saturation +cases=tests/cases/datapath_lanes", "+test=saturation +cases=tests/cases/datapath_scores"]

# Stress runs: AXI4-Lite requests offered while responses are held back, SCORING written with
# every byte strobe pattern, and consensus stalls of 2,000 to 4,000 cycles at headers, inside
# packets and at last beats (tb/brayer_poa_stress_tb.sv, on the cases in tests/cases)
[[extra_bench]]
top = "brayer_poa_stress_tb"
files = ["build/rev2/src/tb/brayer_poa_stress_tb.sv"]
plusargs = ["+test=port", "+test=stall +case=workload", "+test=stall +case=random", "+test=stall +case=lengths"]

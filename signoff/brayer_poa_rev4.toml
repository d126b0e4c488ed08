include = "signoff/brayer_poa.limits.toml"
design = "design_rev4.json"

# Revision 4 of release 1.6: revision 3's function with the reset and STATUS.BUSY mends, laid out
# by stepping B0's flow as a new full-layer database (make ECO=rev4), after the clock insertion ECO
# (flow/b0/clock_vt.tcl).
[files]
synth = "build/rev4/synth/brayer_poa.v"
def = "build/rev4/flow/clock_vt.def"
gds = "build/rev4/flow/clock_vt.gds"

# Revision 4 replaces stepping B0 in the same place: its ports, pin shapes, pin order, die and
# core are B0's. Everything inside the core is laid out again.
[frozen]
start = "build/b0/flow/clock_vt.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new full-layer database from synthesis of the mended RTL; only the block's boundary is kept"

# Targets of revision 4 against stepping B0 (run 026): at most 1% more placed cells and 1% more
# power on the workload
[[goal]]
figure = "placed_cells"
max = 88000

[[goal]]
figure = "power_mw"
max = 40.3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_rev4/brayer_poa.lef"
built = "build/rev4/handoff/brayer_poa.lef"

[[rebuilt]]
committed = "views_rev4/brayer_poa_*.lib"
built = "build/rev4/handoff/brayer_poa_*.lib"

[[rebuilt]]
committed = "views_rev4/brayer_poa_*.sdc"
built = "build/rev4/handoff/brayer_poa_*.sdc"

[[rebuilt]]
committed = "views_rev4/leakage.txt"
built = "build/rev4/handoff/leakage.txt"

[[rebuilt]]
committed = "views_rev4/pins.txt"
built = "build/rev4/handoff/pins.txt"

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
files = ["build/rev4/src/tb/brayer_poa_tb.sv"]
plusargs = ["+test=saturation +cases=tests/cases/datapath_lanes", "+test=saturation +cases=tests/cases/datapath_scores"]

# Stress runs: AXI4-Lite requests offered while responses are held back, SCORING written with
# every byte strobe pattern, and consensus stalls of 2,000 to 4,000 cycles at headers, inside
# packets and at last beats (tb/brayer_poa_stress_tb.sv, on the cases in tests/cases)
[[extra_bench]]
top = "brayer_poa_stress_tb"
files = ["build/rev4/src/tb/brayer_poa_stress_tb.sv"]
plusargs = ["+test=port", "+test=stall +case=workload", "+test=stall +case=random", "+test=stall +case=lengths"]

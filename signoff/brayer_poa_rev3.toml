include = "signoff/brayer_poa.limits.toml"
design = "design_rev3.json"

[files]
synth = "build/rev3/synth/brayer_poa.v"
def = "build/rev3/flow/metal_5_v1.def"
gds = "build/rev3/flow/metal_5_v1.gds"

# Revision 3 is a metal-only ECO of the spare-cell base of release 1.4: spare
# cells take the new logic, and only metal and via layers change.
[frozen]
start = "build/spare/flow/spare_3_v1.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# The layers listed are those that stay as they are, beside the base layers. This check counts a via
# on each metal layer that it touches, so M1 (the new branches' V1 vias on cell pins) and M5 (one V4
# via onto an M5 wire of the base) count as changed here; the GDS comparison of the ECO with the base
# finds their drawn masks equal, and seven masks changed: M2 to M4 and V1 to V4.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c038_sdfhx1_1", "spare_c059_sdfhx1_0", "spare_c059_sdfhx1_1", "spare_c073_sdfhx1_1"]
reason = "the four spare scan flops that revision 3 uses (its map stage lists them) leave their tie net for the nearest leaf of their own clock, and so become new sinks of the clock tree; no cell is added, removed, resized or moved, the wires of the base stay, and only the new nets and the new or removed branches of touched nets are routed, on M2 to M4 with their vias; V5 to V8 and M6 to M9 are unchanged"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_rev3/brayer_poa.lef"
built = "build/rev3/handoff/brayer_poa.lef"

[[rebuilt]]
committed = "views_rev3/brayer_poa_*.lib"
built = "build/rev3/handoff/brayer_poa_*.lib"

[[rebuilt]]
committed = "views_rev3/brayer_poa_*.sdc"
built = "build/rev3/handoff/brayer_poa_*.sdc"

[[rebuilt]]
committed = "views_rev3/leakage.txt"
built = "build/rev3/handoff/leakage.txt"

[[rebuilt]]
committed = "views_rev3/pins.txt"
built = "build/rev3/handoff/pins.txt"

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

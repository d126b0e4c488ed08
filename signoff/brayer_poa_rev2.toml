include = "signoff/brayer_poa.limits.toml"
design = "design_rev2.json"

[files]
synth = "build/rev2/synth/brayer_poa.v"
def = "build/rev2/flow/eco_7_v1.def"
gds = "build/rev2/flow/eco_7_v1.gds"

# Revision 2 is an ECO of release 1.0.1's final database.
# The removed cells are the old drivers of the nets that the ECO patches and the gates that then drove
# nothing; the ECO's netlist stage lists them. The three new flops are the only new clock sinks: HOLD
# on a clk_csr leaf, the window count on a clk leaf.
[frozen]
start = "build/flow/13_drc_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_5790_", "u_csr._0485_", "u_csr._0498_", "u_csr._0508_", "u_csr._0520_", "u_subread_in._3735_",
  "u_subread_in._4928_", "u_subread_in._4944_", "u_subread_in._5143_", "u_subread_in._5170_",
  "u_subread_in._6335_", "u_subread_in._6339_", "u_csr._0528_", "u_csr._0483_", "u_csr._0497_",
  "u_csr._0519_", "u_csr._0518_", "u_csr._0516_", "u_subread_in._4927_", "u_subread_in._4943_",
  "u_subread_in._5169_", "u_csr._0527_", "u_csr._0482_", "load_slew8069", "rebuffer5659",
  "u_csr._0515_", "u_csr._0523_", "u_csr._0526_", "u_csr._0479_",
  "u_csr.input_hold$_DFFE_PP_", "u_subread_in.open_windows[0]$_DFFE_PP_", "u_subread_in.open_windows[1]$_DFFE_PP_",
]
reason = "the ECO removes the old drivers of the nets it patches and the logic that then drove nothing (placement), and clocks its three new registers from the nearest leaf of their own clock (clock_tree); no start cell moves and no other sink or tree cell changes"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, proved equal to the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views_rev2/brayer_poa.lef"
built = "build/rev2/handoff/brayer_poa.lef"

[[rebuilt]]
committed = "views_rev2/brayer_poa_*.lib"
built = "build/rev2/handoff/brayer_poa_*.lib"

[[rebuilt]]
committed = "views_rev2/brayer_poa_*.sdc"
built = "build/rev2/handoff/brayer_poa_*.sdc"

[[rebuilt]]
committed = "views_rev2/leakage.txt"
built = "build/rev2/handoff/leakage.txt"

[[rebuilt]]
committed = "views_rev2/pins.txt"
built = "build/rev2/handoff/pins.txt"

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

kind = "block"
kit = "asap7"
# Derivative L40: the requirements' 50,000 cells at 32 lanes, scaled by the first synthesis'
# ratio of 40 to 32 lanes (about 93,000 to 76,800 cells), gives 60,500; the ceiling is twice that.
cells = 121000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 1.0
fakeram_256x64 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_csr"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["sr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cn_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["clk_csr_en"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_rows_per_kcycle"
min = 50

# Outline fixed at the derivative's RTL freeze: a 1.5:1 die of 313.85 x 209.25 um (core 307.37 x 204.93 um),
# from 52% utilization of its frozen scan-inserted netlist.
[[goal]]
figure = "die_area_um2"
max = 65674

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# Full-rate macro power at 900 MHz: the specification's 800 MHz figures times 900/800.
fakeram7_256x256 = 3.375
fakeram_256x128 = 1.125
fakeram_256x64 = 1.125

[[timing.clock]]
# 900 MHz speed grade: 1.111 ns, a little under 1/900 MHz.
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_csr"]
modes = ["func"]
period_ns = 2.222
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

# The speed grade keeps the outline fixed at RTL freeze: a 1.5:1 die of 287.55 x 191.70 um
# (core 281.07 x 187.38 um), from 52% utilization of the frozen scan-inserted netlist.
[[goal]]
figure = "die_area_um2"
max = 55124

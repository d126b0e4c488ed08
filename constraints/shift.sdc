# Scan shift mode of brayer_poa, in ps and fF
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells */fakeram*]
# The memories have a typical view only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Test mode
# The clk_csr gate stays open, so every register runs on clk, and the reset synchronizers' bypass
# lets the reset ports drive the logic: they are timed below as ordinary test inputs.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports
# Every port has 40% of the period outside the block. scan_en is left free, so capture is timed too.
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_arrival -max 4000 [all_outputs]
set_output_delay {*}$core_arrival -min 0 [all_outputs]

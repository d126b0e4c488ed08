# Functional mode of brayer_poa_900, the 900 MHz speed grade, in ps and fF
# Release 1.0.1's functional constraints at the grade's periods: clk at 1,111 ps, clk_csr at twice
# that, and each reset's release bounded by its clock's period. The port budgets are the
# specification's, in ns, at both grades.
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1111 [get_ports clk]

# clk_csr
set csr_gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R && full_name =~ u_clocking*"]
# The phase register opens the clk_csr gate in u_clocking on every second clk edge.
create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 2 [get_pins -of_objects $csr_gate -filter "direction == output"]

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

# Test ports held
# Scan does not shift in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in the field, so the clk_csr gate follows its enable and the synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# scan_in is idle with scan_en low and reaches nothing but the disabled scan inputs, so it is held low too.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Subread stream and clock phase
set core_arrival [at_mean_arrival clk]
set subread_inputs [get_ports {sr_tdata* sr_tvalid sr_tlast clk_csr_en}]
set_input_delay {*}$core_arrival -max 500 $subread_inputs
set_input_delay {*}$core_arrival -min 0 $subread_inputs
set_output_delay {*}$core_arrival -max 500 [get_ports sr_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports sr_tready]

# Consensus stream
set_input_delay {*}$core_arrival -max 560 [get_ports cn_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports cn_tready]
set consensus_outputs [get_ports {cn_tdata* cn_tvalid cn_tlast}]
set_output_delay {*}$core_arrival -max 560 $consensus_outputs
set_output_delay {*}$core_arrival -min 0 $consensus_outputs

# AXI4-Lite
set csr_arrival [at_mean_arrival clk_csr]
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$csr_arrival -max 1100 $csr_inputs
set_input_delay {*}$csr_arrival -min 0 $csr_inputs
set_output_delay {*}$csr_arrival -max 1100 $csr_outputs
set_output_delay {*}$csr_arrival -min 0 $csr_outputs

# Resets
# rst_n is asynchronous and meets only the clk synchronizer, whose release must come within a clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so its removal needs no hold check.
set_false_path -hold -from [get_ports rst_n]
# rst_csr_n is asynchronous and meets only the clk_csr synchronizer, whose release must come within a clk_csr period.
set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_csr_n]
# The synchronizer takes rst_csr_n at any time, so its removal needs no hold check.
set_false_path -hold -from [get_ports rst_csr_n]

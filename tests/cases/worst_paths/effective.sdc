###############################################################################
# Created by write_sdc
###############################################################################
current_design brayer_poa
create_clock -name clk -period 1.250000 [get_ports {clk}]
set_clock_uncertainty -setup 0.040000 clk
set_clock_uncertainty -hold 0.008000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.500000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lanes.g_group[3].u_group.g_lane[1].u_lane.insert_e[14]$_DFF_P_/CLK}] [get_ports {sr_tdata[0]}]

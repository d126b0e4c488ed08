# Incremental placement of the scan cells, design repair and the placed timing at SS
set stage_input $::env(FLOW_DIR)/7_scan_stitch.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Repair
# The held test ports are freed while the design is repaired, so that scan_en and test_mode get
# their buffer trees, and held again for timing.
set held_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing at SS
set timing $::env(FLOW_DIR)/8_place_timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $timing
report_design_area
report_wns -digits 1
report_tns -digits 1

source $::env(FLOW_SCRIPTS)/checks.tcl

write_db $::env(FLOW_DIR)/8_place.odb
write_def $::env(FLOW_DIR)/8_place.def
write_verilog $::env(FLOW_DIR)/8_place.v

# First global placement, timed, before the chains are stitched by location
set stage_input $::env(FLOW_DIR)/5_scan_swap.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(FLOW_DIR)/6_global_place.odb

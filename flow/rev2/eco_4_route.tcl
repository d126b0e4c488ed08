# Incremental routing of the nets that the ECO touched; every other wire stays
set stage_input $::env(FLOW_DIR)/eco_3_scan.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
set block [ord::get_db_block]

# Unrouted nets
# Earlier stages took the wires of every net whose pins changed. Connecting one pin of each again
# after the router's incremental start marks the net for routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  lappend unrouted [$net getName]
}
puts "ECO route: [llength $unrouted] nets to route"
global_route -end_incremental
eco_route_in_detail eco_4_route
write_db $::env(FLOW_DIR)/eco_4_route.odb
eco_timing eco_4_route

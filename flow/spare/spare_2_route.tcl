# Routing of the spares' tie nets; every other wire stays
set stage_input $::env(FLOW_DIR)/spare_1_place.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/spare/spare.tcl
set block [ord::get_db_block]

# Tie nets
# The placement stage made them without wires. Connecting one pin of each again after the router's
# incremental start marks the net for routing.
set before [wire_signatures]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set tie_nets {}
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    error "spare: tie net [$net getName] is routed already"
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  lappend tie_nets [$net getName]
}
puts "Spare route: [llength $tie_nets] tie nets to route"
global_route -end_incremental
spare_route_in_detail spare_2_route

# Nets whose wires changed, tie nets aside
set rerouted [lsearch -all -inline -not -glob [changed_wires $before] spare_*]
puts "Spare route: nets_rerouted [llength $rerouted] [lrange $rerouted 0 19]"
set open {}
foreach name $tie_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "spare: tie nets left unrouted: [join $open {, }]"
}

write_db $::env(FLOW_DIR)/spare_2_route.odb
write_def $::env(FLOW_DIR)/spare_2_route.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/spare_2_route.v
spare_timing spare_2_route

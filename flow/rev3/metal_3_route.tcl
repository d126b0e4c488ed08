# Routing of the metal-only ECO: the new branches on the lower layers, every wire of the base kept
# The earlier stages moved pins and kept every wire. This stage puts the base's connections back,
# then makes the same pin moves inside one incremental session of the global router. The router
# keeps the wires of each touched net of the base, takes off the branches to pins that left it, and
# routes only the new branches and the new nets, on the ECO's routing layers (ECO_ROUTING_LAYERS).
set stage_input $::env(FLOW_DIR)/metal_2_scan.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
source $::env(FLOW_SCRIPTS)/rev3/metal.tcl
set block [ord::get_db_block]
set before [cell_places]

# Back to the base's connections, whose wires the database still holds
set moves [metal_moves]
foreach move [lreverse $moves] {
  replay_move $move back
}

# Nets of the moves: new nets (no wire yet) and nets of the base (with their wires)
set new_nets {}
set base_nets {}
foreach move $moves {
  lassign $move - - old new
  foreach name [list $old $new] {
    if {$name eq "-"} continue
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend new_nets $name
    } else {
      lappend base_nets $name
    }
  }
}
set new_nets [lsort -unique $new_nets]
set base_nets [lsort -unique $base_nets]
puts "Metal ECO route: [llength $moves] pin moves, [llength $new_nets] new nets, [llength $base_nets] nets of the base"

# Layers
# The global router routes the changed parts on the ECO's layers alone. New nets keep to them in
# detailed routing too. The nets of the base are not given a range, since the router routes again
# a net whose wires lie outside its range; they go first, without timing, and then keep to the
# layers of their guides, so that a new branch joins the old tree on the ECO's layers.
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_net_routing -layers $::env(ECO_ROUTING_LAYERS) [lmap name $new_nets {get_nets [db_name $name]}]

global_route -start_incremental
foreach move $moves {
  replay_move $move forward
}
global_route -end_incremental
detailed_route -first_nets [lmap name $base_nets {db_name $name}] -no_timing \
  -output_drc $::env(FLOW_DIR)/metal_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set category [$block findMarkerCategory DRC]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "Metal ECO route: $count violations after detailed routing"
if {$count} {
  error "metal: $count routing violations"
}
set faults [check_wiring -verbose]
puts "Metal ECO route: $faults wiring faults (opens, dead ends, rings)"
if {$faults} {
  error "metal: $faults wiring faults"
}
check_cells_kept $before
write_db $::env(FLOW_DIR)/metal_3_route.odb
metal_timing metal_3_route

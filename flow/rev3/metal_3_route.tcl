# Incremental routing of the nets that the metal-only ECO touched; every other wire stays
# The global router gives the touched nets guides on the ECO's own layers alone, so that few masks
# change; the detailed router keeps the design's whole layer range, within which the existing wires
# lie, and follows those guides.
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

# Unrouted nets
# Earlier stages took the wires of every net whose pins changed. Connecting one pin of each again
# after the router's incremental start marks the net for routing.
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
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
puts "Metal ECO route: [llength $unrouted] nets to route on $bottom to $top"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_DIR)/metal_3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set category [$block findMarkerCategory DRC]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "Metal ECO route: $count violations after detailed routing"
if {$count} {
  error "metal: $count routing violations"
}
check_cells_kept $before
write_db $::env(FLOW_DIR)/metal_3_route.odb
metal_timing metal_3_route

# Global route on M2 to M7 with setup repair, detailed route, then hold repair on extracted wires in both modes
set stage_input $::env(FLOW_DIR)/9_clock.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
set block [ord::get_db_block]

# Markers that global and detailed routing leave in the database
proc marker_count {name} {
  set category [[ord::get_db_block] findMarkerCategory $name]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/$name.spef
  read_spef $::env(FLOW_DIR)/$name.spef
}

proc route_in_detail {} {
  detailed_route -output_drc $::env(FLOW_DIR)/10_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  puts "Detailed route: [marker_count DRC] violations"
}

# Global route
# The lane array's shifter crowds the horizontal layers around the middle of the die while most
# edges stay under a third used. The grid's via stacks already take a seventh of M4 and M6, so
# these keep the smallest reserve (ROUTING_LAYER_ADJUSTMENTS). With more kept back, a few edges
# in the shifter and at the score macros' pins end one track over.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_DIR)/10_congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1
puts "Global route: [marker_count "Global route"] edges over the adjusted capacity before repair"

# Repair on the global routes
# Setup only. The estimates from global routes put the clock tree some 30 ps late and spread it
# wider than the extracted routes do, so hold is repaired once the design is routed. The test
# ports are freed for the design repair, as in placement.
global_route -start_incremental
set held_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 10_global_route
write_db $::env(FLOW_DIR)/10_global_route.odb

# Gate to detailed routing
# Detailed routing starts only with no edge over the adjusted capacity and setup within
# ROUTE_GATE_SLACK.
set overflow [marker_count "Global route"]
set setup_slack [sta::worst_slack -max]
puts [format "Global route: %d edges over the adjusted capacity, worst setup slack %.1f ps" $overflow $setup_slack]
if {$overflow || $setup_slack < -$::env(ROUTE_GATE_SLACK)} {
  error "route: detailed routing not started"
}

# Detailed route
route_in_detail
write_db $::env(FLOW_DIR)/10_detail_route.odb
extract 10_detail_route
report_stage_timing 10_detail_route

# Hold repair on extracted wires
# Both modes are loaded, so that the shift paths from the ports and into the scan inputs are padded
# too. Cells that the repair adds, changes or moves lose the wires of their nets, which are routed
# again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "Hold repair: [dict size $touched] nets routed again"
global_route -end_incremental
route_in_detail
write_db $::env(FLOW_DIR)/10_route.odb

# Timing on extracted wires
# Extraction drops the router's patches, so it runs after the database is written.
extract 10_route
report_stage_timing 10_route
foreach corner $corners {
  report_clock_arrivals $corner
}

# Timing repair of the ECO on extracted wires: new cells are sized and buffered, start cells stay as they are
set stage_input $::env(FLOW_DIR)/eco_4_route.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
set block [ord::get_db_block]
read_spef $::env(FLOW_DIR)/eco_4_route.spef

# Start cells
# The repair may size and buffer only what the ECO added, so every start cell is untouchable and
# locked in place.
set start_cells [read_list $::env(FLOW_DIR)/eco_start_cells.txt]
set start [dict create]
foreach name $start_cells {
  dict set start $name 1
}
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    lappend frozen [$inst getName]
  }
}
set_dont_touch [get_cells [lmap name $frozen {db_name $name}]]

# Start nets that the ECO did not touch take no buffer either, so that hold repair mends the ECO's
# own paths and leaves the release's margins as they are.
set touched [dict create]
foreach name [concat {*}[lmap stage {eco_1_netlist eco_2_place eco_3_scan} {read_list $::env(FLOW_DIR)/${stage}_touched.txt}]] {
  dict set touched $name 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_nets [lmap name $kept_nets {db_name $name}]]
puts "ECO timing: [llength $frozen] start cells and [llength $kept_nets] untouched nets kept as they are"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# The slew margin keeps the sign-off's extraction, which reads a few percent slower than the
# flow's, under the limit.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold
# The repair's own hold step also buffers the release's endpoints that lie under the flow's margin
# but pass sign-off. Only endpoints whose worst hold path crosses an ECO cell, or ends on a pin the
# ECO rewired, get a hold buffer here, at the endpoint, until each has the margin.
set eco_cells [dict create]
foreach name [read_list $::env(FLOW_DIR)/eco_1_netlist_added.txt] {
  dict set eco_cells [db_name $name] 1
}
set hold_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set eco 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [get_property $pin instance]
      if {$inst ne "" && [dict exists $eco_cells [get_full_name $inst]]} {
        set eco 1
        break
      }
    }
    set net [[sta::sta_to_db_pin $endpoint] getNet]
    if {$eco || ($net ne "NULL" && [dict exists $touched [$net getName]])} {
      lappend short $endpoint
    }
  }
  if {![llength $short]} break
  foreach endpoint $short {
    incr hold_buffers
    set name $::env(ECO_PREFIX)hold_$hold_buffers
    # The load keeps its cell; only its pin's net changes.
    set load [get_cells -of_objects $endpoint]
    unset_dont_touch $load
    insert_buffer -load_pins $endpoint -buffer_cell $::env(HOLD_BUFFER) -buffer_name $name -net_name ${name}_net
    set_dont_touch $load
    dict set eco_cells $name 1
  }
  puts "ECO timing: hold round $round, [llength $short] endpoints buffered"
}

# Legalization of what the repair added or sized, with every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::env(ECO_PLACE_REACH)
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect

# Nets of cells that the repair added, changed or moved are routed again.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[dict exists $start $name]} {
    error "eco: the repair changed start cell $name"
  }
  if {![dict exists $before $name]} {
    lappend added $name
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
write_list $::env(FLOW_DIR)/eco_5_timing_added.txt [lsort -unique $added]
set ::eco_repaired 1
write_touched eco_5_timing
puts "ECO timing: [llength $added] cells added by the repair, [dict size $::eco_touched] nets routed again"
global_route -end_incremental
eco_route_in_detail eco_5_timing
write_db $::env(FLOW_DIR)/eco_5_timing.odb
unset_dont_touch [get_cells [lmap name $frozen {db_name $name}]]
unset_dont_touch [get_nets [lmap name $kept_nets {db_name $name}]]
eco_timing eco_5_timing

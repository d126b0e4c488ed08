# V1 spacing check of the spare cells: a spare under a marker moves an odd number of rows, into free
# sites, and its tie nets are routed again; a marker under start cells alone stops the stage
# Rows are 270 nm high and M2 tracks 36 nm apart, so a cell one row away meets the tracks half a
# pitch shifted, and its pins get other access points (as in release 1.0.1's V1 spacing ECO).
set stage_input $::env(FLOW_DIR)/spare_2_route.odb
set stage_output $::env(FLOW_DIR)/spare_3_v1
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/spare/spare.tcl
read_spef $::env(FLOW_DIR)/spare_2_route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [dict create]
foreach name [spare_names] {
  dict set spare $name 1
}

# Markers
# One line a marker: rule and box in um, from flow/via_markers.py on the previous GDS.
set markers {}
set channel [open $::env(ECO_MARKERS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "spare: unparsed marker line: $line"
  }
  lappend markers $line
}
close $channel
puts "Spare V1: [llength $markers] markers"

# Spares under the markers
set targets [dict create]
foreach marker $markers {
  lassign $marker rule x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard $master]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      lappend found $inst
    }
  }
  set moving [lmap inst $found {expr {[dict exists $spare [$inst getName]] ? $inst : [continue]}}]
  if {![llength $moving]} {
    error "spare: $rule at ($x0, $y0) lies under start cells alone: [join [lmap inst $found {$inst getName}] {, }]"
  }
  foreach inst $moving {
    dict set targets [$inst getName] $inst
  }
}
puts "Spare V1: [dict size $targets] spares to move"

# Moves
# With no marker the database is only written again. A spare takes the nearest free sites an odd
# number of rows from its own and at another x, since a marker at the same x followed one such
# cell to the next row; the fill there comes out, and new fill closes the place it left.
set removed {}
set moves {}
if {[dict size $targets]} {
  set start_places [cell_places]
  set before [wire_signatures]
  set runs [fill_runs]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  set touched [dict create]
  dict for {name inst} $targets {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set even {}
    for {set rows [expr {-2 * ($reach / $row_height / 2 + 1)}]} {$rows <= $reach / $row_height + 2} {incr rows 2} {
      lappend even [expr {$y + $rows * $row_height}]
    }
    set centre_x [expr {$x + [$master getWidth] / 2}]
    set place [take_free_place runs $master $centre_x [expr {$y + [$master getHeight] / 2}] $reach $even $x]
    if {![llength $place]} {
      error "spare: no free site an odd number of rows from $name"
    }
    lassign $place new_x new_y orient
    lappend removed {*}[remove_fill_under $new_x $new_y [expr {$new_x + [$master getWidth]}] \
      [expr {$new_y + [$master getHeight]}]]
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    lappend moves [format "%s %s %.3f %.3f %.3f %.3f" $name [$master getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Spare V1: [dict size $touched] tie nets routed again"
  global_route -end_incremental
  spare_route_in_detail spare_3_v1
  filler_placement -prefix spare_fill_v1_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  foreach line $moves {
    puts "Spare V1: moved $line"
  }
  set moved [lsearch -all -inline -not -regexp [moved_cells $start_places] {^spare_}]
  if {[llength $moved]} {
    error "spare: start cells moved: [join [lrange $moved 0 9] {, }]"
  }
  set rerouted [lsearch -all -inline -not -glob [changed_wires $before] spare_*]
  puts "Spare V1: nets_rerouted [llength $rerouted]"
}
write_list $::env(FLOW_DIR)/spare_3_v1_fill_removed.txt [lsort $removed]
write_list $::env(FLOW_DIR)/spare_3_v1_moved.txt $moves

# Views
write_db ${stage_output}.odb
write_def ${stage_output}.def
write_verilog -remove_cells $::env(FILL_CELLS) ${stage_output}.v

spare_timing spare_3_v1

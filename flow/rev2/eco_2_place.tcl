# Placement of the new cells in free sites beside the cells they connect to; no start cell moves
set stage_input $::env(FLOW_DIR)/eco_1_netlist.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill comes out first and goes back in the finish stage, as in release 1.0.1's V1 spacing ECO.
remove_fillers

# Start places
# Unplaced cells are the new ones. Each starts at the centre of the placed cells it connects to,
# over nets of at most 32 pins; cells that connect only to other new cells follow in later rounds.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
set waiting $new_cells
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "eco: no placed neighbour for [join [lmap inst $waiting {$inst getName}] {, }]"
}

# Legalization with every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set starts [dict create]
foreach inst $new_cells {
  dict set starts [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement $::env(ECO_PLACE_REACH)
foreach name [dict keys $statuses] {
  set inst [$block findInst $name]
  lassign [dict get $statuses $name] status location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco: legalization moved start cell $name"
  }
  $inst setPlacementStatus $status
}
check_placement -verbose

# Displacement of the new cells, and their nets' wires
set moves {}
foreach inst $new_cells {
  lassign [dict get $starts [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set moves [lsort -real $moves]
puts [format "ECO place: %d new cells legalized, median move %.2f um, largest %.2f um" [llength $new_cells] \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
write_touched eco_2_place

report_design_area
write_db $::env(FLOW_DIR)/eco_2_place.odb

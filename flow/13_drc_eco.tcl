# ECO on the routed database at the final Vt mix: cells under a V1 spacing marker move one row
# and their nets are routed again
# The router keeps the technology LEF's via rules, which do not know the deck's end-cap dependent
# corner spacing of V1. Rows are 270 nm high and M2 tracks 36 nm apart, so a cell one row away
# meets the tracks half a pitch shifted, and its pins get other access points.
set stage_input $::env(FLOW_DIR)/12_vt_recovery.odb
set stage_output $::env(FLOW_DIR)/13_drc_eco
# A second round, where the settings ask for one, mends the markers that the first round's moves made.
if {[info exists ::env(DRC_ECO_ROUND)] && $::env(DRC_ECO_ROUND) == 2} {
  set stage_input $::env(FLOW_DIR)/13_drc_eco.odb
  set stage_output $::env(FLOW_DIR)/13_drc_eco_2
}
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc route_in_detail {} {
  detailed_route -output_drc ${::stage_output}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set category [[ord::get_db_block] findMarkerCategory DRC]
  puts "Detailed route: [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}] violations"
}

# Markers
# One line a marker: rule and box in um, from flow/via_markers.py on the previous GDS.
set markers {}
set channel [open $::env(ECO_MARKERS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "drc eco: unparsed marker line: $line"
  }
  lappend markers $line
}
close $channel
puts "DRC ECO: [llength $markers] markers"

# Cells under the markers
set fill_masters $::env(FILL_CELLS)
set targets [dict create]
foreach marker $markers {
  lassign $marker rule x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_masters || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "drc eco: no cell under $rule at ($x0, $y0)"
  }
  foreach inst $found {
    dict set targets [$inst getName] $inst
  }
}
puts "DRC ECO: [dict size $targets] cells to move"

# Moves
# Fill comes out first. Every other cell is locked, so detailed placement only legalizes the moved
# ones near their new row.
remove_fillers
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $targets [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
# Free place an odd number of rows away
# The nearest place in the row above or below, then three rows away, whose span no other cell
# covers, searched outwards from the cell's own x in site steps up to 10 um.
proc free_place {inst x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set reach [expr {10 * [$block getDbUnitsPerMicron] / $site_width}]
  foreach rows {1 -1 3 -3} {
    set new_y [expr {$y + $rows * $row_height}]
    set row NULL
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $new_y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq "NULL"} continue
    set taken {}
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if {[$box yMin] < $new_y + $row_height && $new_y < [$box yMax]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set row_box [$row getBBox]
    for {set step 0} {$step <= $reach} {incr step} {
      foreach sign {1 -1} {
        set new_x [expr {$x + $sign * $step * $site_width}]
        if {$new_x < [$row_box xMin] || $new_x + $width > [$row_box xMax]} continue
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $new_x + $width && $new_x < [lindex $span 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $new_x $new_y [$row getOrient]]
        }
      }
    }
  }
  error "drc eco: no free place an odd number of rows from [$inst getName]"
}

# A placement blockage over each cell's old place, taken away after legalization, keeps a cell
# from going back there.
set before [dict create]
set old_places {}
foreach name [dict keys $targets] {
  set inst [dict get $targets $name]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  lappend old_places [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set before $name [list $x $y [$inst getOrient]]
  lassign [free_place $inst $x $y] new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus PLACED
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
detailed_placement
foreach blockage $old_places {
  odb::dbBlockage_destroy $blockage
}
foreach name [dict keys $statuses] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $statuses $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set touched [dict create]
set stayed {}
foreach name [dict keys $targets] {
  set inst [dict get $targets $name]
  lassign [dict get $before $name] x y orient
  puts [format "DRC ECO: %s from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $orient {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}] [$inst getOrient]]
  if {[$inst getLocation] eq [list $x $y]} {
    lappend stayed $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
if {[llength $stayed]} {
  error "drc eco: legalization left [join $stayed {, }] in place"
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "DRC ECO: [dict size $touched] nets routed again"
global_route -end_incremental
route_in_detail

# Fill and views
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db ${stage_output}.odb
write_def ${stage_output}.def
write_verilog -remove_cells $::env(FILL_CELLS) ${stage_output}.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${stage_output}.spef
read_spef ${stage_output}.spef
report_stage_timing [file tail $stage_output]

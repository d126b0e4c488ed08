# Spare clusters in the free sites of revision 2's final database, their inputs tied; no start cell moves
set stage_input $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/spare/spare.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set start_places [cell_places]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare: the start database already has [$inst getName]"
  }
}

# Standard-cell area of the start
set standard_area 0.0
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard $master]} continue
  set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  lappend standard_cells [list [$inst getName] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Grid points
# The half-pitch grid holds the full one. A point takes a cluster if it lies in a row and outside
# every macro and its halo; a point off the full grid only where the control units hold the tile.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set half [expr {$pitch / 2}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_boxes [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Cells of each unit in each half-pitch tile; a unit is the first part of an instance name.
set control_units [lmap pattern $::env(SPARE_CONTROL_UNITS) {lindex [split $pattern .] 0}]
set tiles [dict create]
set tile_units [dict create]
set unit_names [dict create]
foreach cell $standard_cells {
  lassign $cell name x y
  set tile "[expr {($x - [$core xMin]) / $half}] [expr {($y - [$core yMin]) / $half}]"
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  dict incr tiles "$tile total"
  dict incr tile_units "$tile $unit"
  dict set unit_names $unit 1
  foreach pattern $::env(SPARE_CONTROL_UNITS) {
    if {[string match $pattern $name]} {
      dict incr tiles "$tile control"
      break
    }
  }
}
proc tile_count {i j key} {
  expr {[dict exists $::tiles "$i $j $key"] ? [dict get $::tiles "$i $j $key"] : 0}
}

# The unit with most cells in the tiles around a point, of the given units or of all
proc point_unit {i j span {units {}}} {
  set counts [dict create]
  if {![llength $units]} {
    set units [dict keys $::unit_names]
  }
  for {set ti [expr {$i - $span}]} {$ti < $i + $span} {incr ti} {
    for {set tj [expr {$j - $span}]} {$tj < $j + $span} {incr tj} {
      foreach unit $units {
        if {[dict exists $::tile_units "$ti $tj $unit"]} {
          dict incr counts $unit [dict get $::tile_units "$ti $tj $unit"]
        }
      }
    }
  }
  if {![dict size $counts]} {
    return none
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# A full-grid point takes a cluster where the 40 um square around it holds standard cells, a
# half-pitch point where the control units hold the 20 um square around it.
set points {}
set count_x [expr {([$core xMax] - [$core xMin]) / $half}]
set count_y [expr {([$core yMax] - [$core yMin]) / $half}]
for {set j 1} {$j < $count_y} {incr j} {
  for {set i 1} {$i < $count_x} {incr i} {
    set x [expr {[$core xMin] + $i * $half}]
    set y [expr {[$core yMin] + $j * $half}]
    if {[inside $x $y $macro_boxes] || ![inside $x $y $row_boxes]} continue
    set total 0
    set control 0
    foreach {di dj} {-1 -1 -1 0 0 -1 0 0} {
      incr total [tile_count [expr {$i + $di}] [expr {$j + $dj}] total]
      incr control [tile_count [expr {$i + $di}] [expr {$j + $dj}] control]
    }
    if {$control >= $::env(SPARE_CONTROL_MIN_CELLS) && $control >= $::env(SPARE_CONTROL_SHARE) * $total} {
      lappend points [list $x $y control [point_unit $i $j 1 $control_units]]
    } elseif {$i % 2 == 1 && $j % 2 == 1} {
      set unit [point_unit $i $j 2]
      if {$unit ne "none"} {
        lappend points [list $x $y grid $unit]
      }
    }
  }
}

# Spare masters and their tie levels
proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master eq "NULL"} {
    error "spare: no master ${name}_ASAP7_75t_$::env(SPARE_VT)"
  }
  return $master
}
set tie_low [spare_master TIELOx1]
set tie_high [spare_master TIEHIx1]

# One cluster
# Its cells take the free sites nearest its point, the largest first, then its two tie cells. Every
# input is tied in the cluster: the set and reset pins high, every other one low, the flops' clock
# pins too, so no clock reaches a spare. Outputs stay open. Returns the cluster's line: name, kind,
# unit, centre and cell count.
set runs [fill_runs]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set added {}
set spares {}
proc place_cluster {cluster x y kind unit} {
  global block dbu runs reach added spares tie_low tie_high
  set mix [expr {$kind eq "control" ? $::env(SPARE_CONTROL_MIX) : $::env(SPARE_MIX)}]
  set cells {}
  foreach {name count} $mix {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list [spare_master $name] spare_${cluster}_[string tolower $name]_$k]
    }
  }
  set cells [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $cells]
  lappend cells [list $tie_low spare_${cluster}_tielo] [list $tie_high spare_${cluster}_tiehi]
  set low [odb::dbNet_create $block spare_${cluster}_lo]
  set high [odb::dbNet_create $block spare_${cluster}_hi]
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign $cell master name
    set place [take_free_place runs $master $x $y $reach]
    if {![llength $place]} {
      error "spare: no free site for $name ([$master getName]) within $::env(SPARE_REACH) um of\
        ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lassign $place place_x place_y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set centre_x [expr {($place_x + [$master getWidth] / 2.0) / $dbu}]
    set centre_y [expr {($place_y + [$master getHeight] / 2.0) / $dbu}]
    lappend xs $centre_x
    lappend ys $centre_y
    lappend added [format "%s %s %s %.3f %.3f" $name [$master getName] $cluster $centre_x $centre_y]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$master eq $tie_low} {
          $iterm connect $low
        } elseif {$master eq $tie_high} {
          $iterm connect $high
        }
      } elseif {[$mterm getName] in {SETN RESETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }
  list $cluster $kind $unit [format %.3f [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [format %.3f [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] [llength $cells]
}

# Distance of standard cells to the nearest cluster centre
# Centres are binned by pitch, and a cell looks at the bins around its own, so a distance above the
# pitch may read larger than it is; the bound lies under the pitch.
proc nearest_centre {x y} {
  set bin_x [expr {int($x / $::env(SPARE_PITCH))}]
  set bin_y [expr {int($y / $::env(SPARE_PITCH))}]
  set nearest 1e9
  for {set bx [expr {$bin_x - 1}]} {$bx <= $bin_x + 1} {incr bx} {
    for {set by [expr {$bin_y - 1}]} {$by <= $bin_y + 1} {incr by} {
      if {![dict exists $::centres "$bx $by"]} continue
      foreach centre [dict get $::centres "$bx $by"] {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
    }
  }
  return $nearest
}
proc add_centre {cluster} {
  lassign $cluster - - - cx cy
  dict lappend ::centres "[expr {int($cx / $::env(SPARE_PITCH))}] [expr {int($cy / $::env(SPARE_PITCH))}]" [list $cx $cy]
}
proc far_cells {cells} {
  set far {}
  foreach cell $cells {
    lassign $cell name x y
    set distance [nearest_centre [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    if {$distance > $::env(SPARE_DISTANCE_MAX)} {
      lappend far [list {*}$cell $distance]
    }
  }
  lsort -real -decreasing -index 3 $far
}

# Grid clusters first, numbered from the south-west, then clusters at the cells that lie beyond the
# bound (in channels between macros and along their edges), the farthest first, until none is left.
set clusters {}
set centres [dict create]
set width 3
set number 0
foreach point $points {
  lassign $point x y kind unit
  set cluster [place_cluster [format "c%0${width}d" $number] $x $y $kind $unit]
  incr number
  lappend clusters $cluster
  add_centre $cluster
}
set far [far_cells $standard_cells]
puts "Spare place: [llength $far] standard cells beyond $::env(SPARE_DISTANCE_MAX) um of the grid clusters"
while {[llength $far]} {
  lassign [lindex $far 0] name x y
  set i [expr {($x - [$core xMin]) / $half}]
  set j [expr {($y - [$core yMin]) / $half}]
  set cluster [place_cluster [format "c%0${width}d" $number] $x $y gap [point_unit $i $j 2]]
  incr number
  lappend clusters $cluster
  add_centre $cluster
  set far [far_cells $far]
}

# Fill out, new fill around the spares
set removed {}
set by_row [fill_by_row]
foreach inst $spares {
  set box [$inst getBBox]
  if {![dict exists $by_row [$box yMin]]} {
    error "spare: [$inst getName] lies in a row without fill"
  }
  foreach entry [dict get $by_row [$box yMin]] {
    lassign $entry x0 x1 fill
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && [lsearch -exact $removed $fill] < 0} {
      lappend removed $fill
    }
  }
}
set removed_names [lsort [lmap fill $removed {$fill getName}]]
foreach fill $removed {
  odb::dbInst_destroy $fill
}
filler_placement -prefix spare_fill_ $::env(FILL_CELLS)
global_connect
set new_fill {}
foreach inst [$block getInsts] {
  if {[string match spare_fill_* [$inst getName]]} {
    lappend new_fill $inst
  }
}
check_placement -verbose
foreach inst $spares {
  set overlaps [overlapping_cells $inst]
  if {[llength $overlaps]} {
    error "spare: [$inst getName] overlaps [join $overlaps {, }]"
  }
}

# No start cell moved
set moved [moved_cells $start_places]
puts "Spare place: [llength $moved] start cells moved"
if {[llength $moved]} {
  error "spare: start cells moved: [join [lrange $moved 0 9] {, }]"
}

# Largest distance of a standard cell to a cluster centre
set worst 0.0
set worst_cell ""
foreach cell $standard_cells {
  lassign $cell name x y
  set distance [nearest_centre [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell $name
  }
}

# Area and TT leakage of the spares
# Leakage is the kit's TT Liberty value of each master that holds in every state, over both
# supply pins.
set spare_area 0.0
set kinds [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr kinds [$master getName]
}
set leakage_pw [dict create]
foreach path [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*] {
  if {[string match *FAKE* $path]} continue
  if {[string match *.gz $path]} {
    set channel [open "|gzip -dc $path"]
  } else {
    set channel [open $path]
  }
  set cell ""
  set when ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $kinds $name] ? $name : ""}]
    } elseif {$cell ne "" && [regexp {^\s*leakage_power\s*\(} $line]} {
      set when ""
      set value ""
    } elseif {$cell ne "" && [regexp {^\s*when\s*:} $line]} {
      set when 1
    } elseif {$cell ne "" && [regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      set pending $value
    } elseif {$cell ne "" && [regexp {^\s*related_pg_pin} $line] && [info exists pending]} {
      if {$when eq ""} {
        dict set leakage_pw $cell [expr {([dict exists $leakage_pw $cell] ? [dict get $leakage_pw $cell] : 0) + $pending}]
      }
      unset pending
    }
  }
  close $channel
}
set leakage 0.0
dict for {name count} $kinds {
  if {![dict exists $leakage_pw $name]} {
    error "spare: no TT leakage of $name"
  }
  set leakage [expr {$leakage + $count * [dict get $leakage_pw $name]}]
}

# Report
puts [format "Spare place: %d clusters (%d grid, %d control, %d gap), %d cells" [llength $clusters] \
  {*}[lmap kind {grid control gap} {llength [lsearch -all -index 1 $clusters $kind]}] [llength $spares]]
puts "Spare place: cells by master [join [lmap {name count} [lsort -stride 2 $kinds] {string cat $name " " $count}] {, }]"
puts [format "Spare place: area %.2f um2, %.2f%% of %.1f um2 of standard cells" $spare_area \
  [expr {100.0 * $spare_area / $standard_area}] $standard_area]
puts [format "Spare place: TT leakage %.1f nW (estimate, from the kit's TT Liberty)" [expr {$leakage / 1000.0}]]
puts "Spare place: [llength $removed_names] fill cells removed, [llength $new_fill] new fill cells"
set units [dict create]
foreach cluster $clusters {
  dict incr units "[lindex $cluster 2] [lindex $cluster 1]"
}
dict for {key count} [lsort -stride 2 $units] {
  puts "Spare place: unit $key clusters $count"
}
puts [format "Spare place: largest distance of a standard cell to a cluster centre %.2f um (%s), bound %s um" \
  $worst $worst_cell $::env(SPARE_DISTANCE_MAX)]
if {$worst > $::env(SPARE_DISTANCE_MAX)} {
  error "spare: a standard cell lies [format %.2f $worst] um from the nearest cluster centre"
}

write_list $::env(FLOW_DIR)/spare_1_place_added.txt $added
write_list $::env(FLOW_DIR)/spare_1_place_fill_removed.txt $removed_names
write_list $::env(FLOW_DIR)/spare_1_place_clusters.txt [lmap cluster $clusters {join $cluster " "}]
report_design_area
write_db $::env(FLOW_DIR)/spare_1_place.odb

# Procedures of the spare-cell stages: lists, free sites, placement in fill and wire signatures

proc read_list {path} {
  set channel [open $path]
  set items [split [string trim [read $channel]] \n]
  close $channel
  return $items
}

proc write_list {path items} {
  set channel [open $path w]
  if {[llength $items]} {
    puts $channel [join $items \n]
  }
  close $channel
}

proc is_fill {master} {
  expr {[$master getName] in $::env(FILL_CELLS)}
}

# Standard cells: no macro, fill or tap
proc is_standard {master} {
  expr {![$master isBlock] && ![is_fill $master] && ![string match TAPCELL* [$master getName]]}
}

proc spare_names {} {
  lmap line [read_list $::env(FLOW_DIR)/spare_1_place_added.txt] {lindex $line 0}
}

# Places and orientations of every cell but fill, to prove later that none moved
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill [$inst getMaster]]} continue
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc moved_cells {before} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# Free sites
# The sites held by fill, merged into runs, by row: y -> {x0 x1 orient ...} in database units.
proc fill_runs {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set runs [dict create]
  dict for {y list} $spans {
    set merged {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x0 x1
      if {[llength $merged] && [lindex $merged end 1] == $x0} {
        lset merged end 1 $x1
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    dict set runs $y [list [dict get $orients $y] $merged]
  }
  return $runs
}

# The free place nearest to (x, y) for a cell of the master, with its centre within reach (database
# units), in no row of rows_excluded and not at x_excluded. Returns {x y orient distance} or an
# empty list.
# The run is split, so the place is taken.
proc take_free_place {runs_var master x y reach {rows_excluded {}} {x_excluded {}}} {
  upvar 1 $runs_var runs
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set width [$master getWidth]
  set height [$master getHeight]
  set row_height [$site getHeight]
  set bottom [[[ord::get_db_block] getCoreArea] yMin]
  set best {}
  set first [expr {($y - $reach - $bottom) / $row_height}]
  set last [expr {($y + $reach - $bottom) / $row_height + 1}]
  for {set row $first} {$row <= $last} {incr row} {
    set row_y [expr {$bottom + $row * $row_height}]
    set dy [expr {$row_y + $height / 2.0 - $y}]
    if {abs($dy) > $reach || $row_y in $rows_excluded || ![dict exists $runs $row_y]} continue
    lassign [dict get $runs $row_y] orient list
    set index 0
    foreach run $list {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width && $x0 - $reach <= $x && $x <= $x1 + $reach} {
        set want [expr {round(($x - $width / 2.0 - $x0) / double($site_width)) * $site_width + $x0}]
        set place [expr {min(max($want, $x0), $x1 - $width)}]
        if {$place eq $x_excluded} {
          if {$place + $site_width + $width <= $x1} {
            incr place $site_width
          } elseif {$place - $site_width >= $x0} {
            incr place -$site_width
          } else {
            continue
          }
        }
        set distance [expr {hypot($place + $width / 2.0 - $x, $dy)}]
        if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 3])} {
          set best [list $place $row_y $orient $distance $index]
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best place row_y orient distance index
  lassign [dict get $runs $row_y] orient list
  lassign [lindex $list $index] x0 x1
  set pieces {}
  if {$place > $x0} {
    lappend pieces [list $x0 $place]
  }
  if {$place + $width < $x1} {
    lappend pieces [list [expr {$place + $width}] $x1]
  }
  dict set runs $row_y [list $orient [lreplace $list $index $index {*}$pieces]]
  list $place $row_y $orient $distance
}

# Fill under a box comes out; the names are returned
proc remove_fill_under {x0 y0 x1 y1} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill [$inst getMaster]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

# Fill instances indexed by row, for many boxes at once
proc fill_by_row {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill [$inst getMaster]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# A cell that overlaps anything but fill stops the stage.
proc overlapping_cells {inst} {
  set box [$inst getBBox]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [is_fill [$other getMaster]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend found [$other getName]
    }
  }
  return $found
}

# Wire signatures: length, shape count and encoding length of each routed net
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$wire length]]
    }
  }
  return $signatures
}

proc changed_wires {before} {
  set after [wire_signatures]
  set changed {}
  dict for {name signature} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

# Detailed routing and its count of violations
proc spare_route_in_detail {name} {
  detailed_route -output_drc $::env(FLOW_DIR)/${name}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "Spare route: $count violations after detailed routing"
  if {$count} {
    error "spare: $count routing violations"
  }
}

# Timing on extracted wires, in both modes at both corners, as the ECO stages report it
proc spare_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/$name.spef
  read_spef $::env(FLOW_DIR)/$name.spef
  report_stage_timing $name
  foreach corner [string tolower $::env(CORNERS)] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -scene $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -scene $corner] 0] slack]
    puts [format "Spare timing: func %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
}

# Revision 3 on the spare cells: each pin of a used spare leaves its tie net for the net of the map,
# and the plan's loads move to the new nets. No cell is added, removed, resized or moved.
set stage_input $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
source $::env(FLOW_SCRIPTS)/rev3/metal.tcl
set block [ord::get_db_block]
set before [cell_places]

# Revision 2's timing repair left its start cells and untouched nets marked dont-touch in the
# database; the marks are cleared, since this stage rewires pins of such cells.
set marked 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr marked
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr marked
  }
}
puts "Metal ECO map: $marked dont-touch marks cleared"

set channel [open $::env(FLOW_DIR)/spare_map.txt]
set map [split [string trim [read $channel]] \n]
close $channel
puts "Metal ECO map: [llength $map] map lines"

# Drives first: a rectified patch point keeps its net, which loses its loads to the new net and
# then feeds the spare gate that the map puts on it. Declarations, then connections.
set ordered [concat [lsearch -all -inline -regexp $map {^(flop|gate) }] [lsearch -all -inline -regexp $map {^drive }] \
  [lsearch -all -inline -regexp $map {^(connect|clock) }]]
if {[llength $ordered] != [llength $map]} {
  error "metal: [expr {[llength $map] - [llength $ordered]}] map lines of no known kind"
}
set used {}
set idle {}
set idle_candidates {}
foreach line $ordered {
  set words [split $line " "]
  switch [lindex $words 0] {
    flop {
      lassign $words - spare register
      set master [[[find_inst $spare] getMaster] getName]
      if {$master ne $::env(ECO_SCAN_FLOP) || ![string match spare_* $spare]} {
        error "metal: $spare ($master) is no spare $::env(ECO_SCAN_FLOP), for $register"
      }
      lappend used $spare
    }
    gate {
      lassign $words - spare master name
      set actual [[[find_inst $spare] getMaster] getName]
      if {$actual ne $master || ![string match spare_* $spare]} {
        error "metal: $spare is a $actual, not a spare $master"
      }
      lappend used $spare
    }
    connect {
      lassign $words - spare pin
      if {$spare ni $used} {
        error "metal: $spare is connected before the map names it"
      }
      connect [iterm_of [find_inst $spare] $pin] [map_net [lrange $words 3 end]]
    }
    clock {
      lassign $words - spare - like
      connect [iterm_of [find_inst $spare] CLK] [[iterm_of [find_inst $like] CLK] getNet]
    }
    drive {
      lassign $words - kind first second
      switch $kind {
        pin {
          set iterm [iterm_of [find_inst $first] $second]
          set old [$iterm getNet]
          connect $iterm [reference_net [lrange $words 4 end]]
          if {$old ne "NULL" && [driver_of $old] ne "NULL" && ![llength [loads_of $old]]} {
            lappend idle [[driver_of $old] getInst]
          }
        }
        net {
          set from [[iterm_of [find_inst $first] $second] getNet]
          move_loads $from [reference_net [lrange $words 4 end]]
          lappend idle_candidates $from
        }
        output {
          set from [port_function_net $first]
          set driver [driver_of $from]
          move_loads $from [reference_net [lrange $words 3 end]]
          lappend idle [$driver getInst]
        }
        default {
          error "metal: map line not understood: $line"
        }
      }
    }
    default {
      error "metal: map line not understood: $line"
    }
  }
}

# A cell whose loads all moved stays where it is, driving nothing: removing it would change the
# base layers.
foreach net $idle_candidates {
  if {![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
    lappend idle [[driver_of $net] getInst]
  }
}
set idle_names [lsort -unique [lmap inst $idle {$inst getName}]]
check_cells_kept $before
global_connect
write_list $::env(FLOW_DIR)/metal_1_map_used.txt $used
write_list $::env(FLOW_DIR)/metal_1_map_idle.txt $idle_names
write_touched metal_1_map
puts "Metal ECO map: [llength $used] spares used, [llength $idle_names] cells left driving nothing, [dict size $::eco_touched] nets touched"
write_db $::env(FLOW_DIR)/metal_1_map.odb

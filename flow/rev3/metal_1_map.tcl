# Revision 3 on the spare cells: each pin of a used spare leaves its tie net for the net of the map,
# and the plan's loads move to the new nets. No cell is added, removed, resized or moved.
set stage_input $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
source $::env(FLOW_SCRIPTS)/rev3/metal.tcl
set block [ord::get_db_block]
set before [cell_places]

set channel [open $::env(FLOW_DIR)/spare_map.txt]
set map [split [string trim [read $channel]] \n]
close $channel
puts "Metal ECO map: [llength $map] map lines"

set used {}
set idle {}
foreach line $map {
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
      connect [iterm_of [find_inst $spare] $pin] [reference_net [lrange $words 3 end]]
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
          lappend idle [find_inst $first]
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
set idle_names [lsort -unique [lmap inst $idle {$inst getName}]]
check_cells_kept $before
global_connect
write_list $::env(FLOW_DIR)/metal_1_map_used.txt $used
write_list $::env(FLOW_DIR)/metal_1_map_idle.txt $idle_names
write_touched metal_1_map
puts "Metal ECO map: [llength $used] spares used, [llength $idle_names] cells left driving nothing, [dict size $::eco_touched] nets touched"
write_db $::env(FLOW_DIR)/metal_1_map.odb

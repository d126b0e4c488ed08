# Procedures of the metal-only ECO stages of revision 3, beside those of revision 2's ECO
# (flow/rev2/eco.tcl: names, plan references, load moves, touched nets, detailed routing).

# Spare cells that the map put to use, written by the first stage
proc used_spares {} {
  read_list $::env(FLOW_DIR)/metal_1_map_used.txt
}

# Every cell keeps its master and place: the stages change nets and wires alone.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc check_cells_kept {before} {
  set now [cell_places]
  if {[dict size $now] != [dict size $before]} {
    error "metal: [expr {[dict size $now] - [dict size $before]}] cells added or removed"
  }
  dict for {name place} $before {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
      error "metal: cell $name changed: $place"
    }
  }
}

# Timing on extracted wires in both modes at both corners, with the paths through the used spares
proc metal_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/$name.spef
  read_spef $::env(FLOW_DIR)/$name.spef
  report_stage_timing $name
  set cells [concat {*}[lmap spare [used_spares] {get_cells -quiet [db_name $spare]}]]
  set report $::env(FLOW_DIR)/${name}_timing.rpt
  foreach side {max min} {
    report_checks -path_delay $side -through $cells -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
  }
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $cells -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts "Metal ECO timing: worst [expr {$side eq "max" ? "setup" : "hold"}] slack through the used spares $slack ps"
  }
}

# A map reference as a net, with a port's net taken inside its port buffer: a spare reads an input
# port behind the buffer that the port meets first, and an output port's value ahead of its output
# buffer, so that every port keeps a buffer as its only cell.
proc map_net {words} {
  set net [reference_net $words]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_input_net $net]
    }
    return [port_function_net [$bterm getName]]
  }
  return $net
}

# Pin moves
# The metal stages keep every wire of the base and list the pins that they move, in order (instance,
# pin, old net, new net). The routing stage puts the base's connections back and makes the same
# moves inside one incremental session of the global router, so that the router keeps the wires of
# each touched net of the base and adds or takes off only the branches of its moved pins.
# These procedures replace revision 2's, whose touch takes the whole wire of every touched net.
set ::metal_moves {}

proc touch {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  dict set ::eco_touched [$net getName] 1
}

proc connect {iterm net} {
  set old [$iterm getNet]
  lappend ::metal_moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc move_loads {from to} {
  if {[llength [$from getBTerms]]} {
    error "metal: the map moves port [[lindex [$from getBTerms] 0] getName], which the routing stage does not replay"
  }
  set moved 0
  foreach iterm [loads_of $from] {
    connect $iterm $to
    incr moved
  }
  touch $from
  return $moved
}

proc write_touched {stage} {
  write_list $::env(FLOW_DIR)/${stage}_touched.txt [lsort [dict keys $::eco_touched]]
  write_list $::env(FLOW_DIR)/${stage}_moves.txt $::metal_moves
}

# The moves of both stages, in the order made
proc metal_moves {} {
  concat [read_list $::env(FLOW_DIR)/metal_1_map_moves.txt] [read_list $::env(FLOW_DIR)/metal_2_scan_moves.txt]
}

proc replay_move {move side} {
  lassign $move inst pin old new
  set iterm [iterm_of [find_inst $inst] $pin]
  set name [expr {$side eq "back" ? $old : $new}]
  $iterm disconnect
  if {$name ne "-"} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "metal: no net $name for $inst/$pin"
    }
    $iterm connect $net
  }
}

# Procedures of the ECO stages: names, references of the plan, load moves and the dead-logic sweep

# Database names escape the brackets of synthesized names; names that a database wrote are escaped
# already.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Touched nets
# Every net whose pins change loses its wires, so that the routing stage finds it unrouted.
proc touch {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set ::eco_touched [$net getName] 1
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A plan reference: "new NET", "net NAME", "pin INSTANCE PIN", "port NAME" or "constant 0|1"
proc reference_net {words} {
  set block [ord::get_db_block]
  lassign $words kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    net {
      set net [$block findNet [db_name $first]]
      if {$net eq "NULL"} {
        error "eco: no net $first"
      }
    }
    pin {
      set iterm [iterm_of [find_inst $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: $first/$second is not connected"
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $first"
      }
      set net [port_input_net [$bterm getNet]]
    }
    default {
      error "eco: reference $words not understood"
    }
  }
  return $net
}

# An input port's value inside the block: the output of the buffer that the port meets first (its
# input buffer, or a hold buffer ahead of it), since every port that switches meets a buffer before
# any logic
proc port_input_net {net} {
  set buffers {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [list [expr {![string match input* [$inst getName]]}] [$inst getName] $inst]
    }
  }
  if {![llength $buffers]} {
    error "eco: input port net [$net getName] meets no buffer"
  }
  return [[iterm_of [lindex [lsort -index 0 -integer [lsort -index 1 $buffers]] 0 2] Y] getNet]
}

# The net that carries an output port's value inside the block, ahead of its port buffers
proc port_function_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco: port $port has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [loads_of $net]]} {
      return $net
    }
    set net [[iterm_of $inst A] getNet]
  }
  error "eco: port $port is behind more than 8 buffers"
}

proc move_loads {from to} {
  set moved 0
  foreach iterm [loads_of $from] {
    connect $iterm $to
    incr moved
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
    incr moved
  }
  touch $from
  return $moved
}

# Dead logic
# A cell of no sequential, macro or physical kind whose outputs drive nothing is removed, and so
# are the cells that then drive nothing, back to the registers.
proc sweep_dead {candidates} {
  set removed {}
  while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[catch {$inst getName} name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] ||
        [$master getType] ne "CORE"} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
        set live 1
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $outputs {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
    foreach net $inputs {
      touch $net
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
  return $removed
}

# Start cells
# The names of the release's cells, written by the first ECO stage, mark what later stages must not move.
proc read_list {path} {
  set channel [open $path]
  set items [split [string trim [read $channel]] \n]
  close $channel
  return $items
}

proc write_list {path items} {
  set channel [open $path w]
  puts $channel [join $items \n]
  close $channel
}

# Each stage writes its own lists, so that no stage changes an earlier stage's input.
proc write_touched {stage} {
  write_list $::env(FLOW_DIR)/${stage}_touched.txt [lsort [dict keys $::eco_touched]]
}

# Cells that the ECO added, by the netlist stage and by the repair once it has run
proc eco_cells {} {
  set names [read_list $::env(FLOW_DIR)/eco_1_netlist_added.txt]
  if {[info exists ::eco_repaired]} {
    lappend names {*}[read_list $::env(FLOW_DIR)/eco_5_timing_added.txt]
  }
  lsort -unique $names
}

set ::eco_touched [dict create]

# Detailed routing and its count of violations
proc eco_route_in_detail {name} {
  detailed_route -output_drc $::env(FLOW_DIR)/${name}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "ECO route: $count violations after detailed routing"
  if {$count} {
    error "eco: $count routing violations"
  }
}

# Timing on extracted wires, in both modes at both corners
# Extraction drops the router's patches, so it runs after the database is written.
proc eco_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_DIR)/$name.spef
  read_spef $::env(FLOW_DIR)/$name.spef
  report_stage_timing $name
  set new_cells [concat {*}[lmap name [eco_cells] {get_cells -quiet [db_name $name]}]]
  if {[llength $new_cells]} {
    report_checks -path_delay max -through $new_cells -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
      >> $::env(FLOW_DIR)/${name}_timing.rpt
    report_checks -path_delay min -through $new_cells -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
      >> $::env(FLOW_DIR)/${name}_timing.rpt
  }
  report_checks -path_delay max -to [get_ports sr_tready] -digits 1 >> $::env(FLOW_DIR)/${name}_timing.rpt
  puts "ECO timing: sr_tready slack [format %.1f [get_property [lindex [find_timing_paths -path_delay max -to [get_ports sr_tready]] 0] slack]] ps"
}

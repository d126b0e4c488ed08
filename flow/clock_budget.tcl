# Clock insertion of the latest registers by segment at one corner, read by flow/clock_budget.py
source $::env(FLOW_SCRIPTS)/check_open.tcl

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# Latency is measured as built, so the OCV derates of the constraints are taken off.
unset_timing_derate

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  # Estimates price the clock nets on the layers that the router will give them, as the flow does.
  source $::env(FLOW_SCRIPTS)/wires.tcl
  set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
  if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    lappend layers -clock $::env(CLOCK_TRUNK_LAYERS)
  }
  set_routing_layers {*}$layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Budget run: corner $corner database $database parasitics $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Segments
# Trunk: cells from the tree builder's first buffer (clkbuf_, clkload) to the first clock gate, else to the leaf buffer.
# Leaf: from the last gate's output, else the last trunk cell's, to the register's clock pin, through the leaf buffers.
# Pin to trunk runs from the port to the first trunk input (port buffer included), and gate from the
# last trunk output to the last gate's output (the wire into each gate, its CLK to GCLK arc, and any
# buffers between two gates). On an ungated path the leaf buffer is the one that drives the register.
set tree_pattern {^clk(buf_|load)}

proc gate_cell {master} {
  string match ICG* $master
}

# Middle of a box in um
proc middle {box} {
  format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc center {cell} {
  middle [[sta::sta_to_db_inst $cell] getBBox]
}

proc port_place {port} {
  middle [[sta::sta_to_db_port [get_ports $port]] getBBox]
}

proc arrival {object edge} {
  get_property $object arrival_max_$edge
}

# The clock path of a register pin back to a port, as a list of stages from the port: each stage is
# the cell, its master, the arrival at its clock input and at its output. The walk passes buffers,
# inverters and clock gates only.
proc walk_back {pin} {
  set stages {}
  set edge rise
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list error "[get_full_name $pin] is on no net"]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1} {
        return [list error "net [get_full_name $net] has no driver and no port"]
      }
      if {![dict exists $::source_ports [get_full_name $port]]} {
        return [list error "port [get_full_name $port] is no clock source"]
      }
      return [list ok [get_full_name $port] [arrival $port $edge] [lreverse $stages]]
    }
    if {[llength $driver] != 1} {
      return [list error "net [get_full_name $net] has [llength $driver] drivers"]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set output [arrival $driver $edge]
    if {[gate_cell $master]} {
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      if {[string match INV* $master]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
    } else {
      return [list error "[get_full_name $driver] ($master) is neither a buffer, an inverter nor a clock gate"]
    }
    set input [arrival $pin $edge]
    if {![string is double -strict $input] || ![string is double -strict $output]} {
      return [list error "no arrival at [get_full_name $cell]"]
    }
    lappend stages [list [get_full_name $cell] $master $input $output $cell]
  }
  return [list error "[get_full_name $pin] is more than 64 cells from a port"]
}

# Splits a walked path into the four segments: a dict of segment to delay and cell names, plus the
# gates and the last leaf buffer with their places
proc split_path {port port_arrival stages register_arrival} {
  set count [llength $stages]
  set first_tree -1
  set first_gate -1
  set last_gate -1
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $stages $index] name master
    if {$first_tree < 0 && [regexp $::tree_pattern $name]} {
      set first_tree $index
    }
    if {[gate_cell $master]} {
      if {$first_gate < 0} {
        set first_gate $index
      }
      set last_gate $index
    }
  }
  if {$first_tree < 0 || ($first_gate >= 0 && $first_gate < $first_tree)} {
    # A gate ahead of the tree (or no tree at all) leaves the trunk empty.
    set first_tree [expr {$first_gate >= 0 ? $first_gate : $count}]
  }
  if {$first_gate >= 0} {
    set trunk_end $first_gate
    set leaf_start [expr {$last_gate + 1}]
  } else {
    # Ungated: the last buffer before the register is the leaf.
    set trunk_end [expr {max($first_tree, $count - 1)}]
    set leaf_start $trunk_end
  }
  # Boundary arrivals: the port, the first trunk input, the last trunk output, the last gate output
  set trunk_in [expr {$first_tree < $count ? [lindex $stages $first_tree 2] : $register_arrival}]
  set trunk_out [expr {$trunk_end > $first_tree ? [lindex $stages [expr {$trunk_end - 1}] 3] : $trunk_in}]
  set gate_out [expr {$last_gate >= 0 ? [lindex $stages $last_gate 3] : $trunk_out}]

  set names [lmap stage $stages { lindex $stage 0 }]
  set result [dict create]
  dict set result "pin_to_trunk" [list [expr {$trunk_in - $port_arrival}] [lrange $names 0 [expr {$first_tree - 1}]]]
  dict set result "trunk" [list [expr {$trunk_out - $trunk_in}] [lrange $names $first_tree [expr {$trunk_end - 1}]]]
  dict set result "gate" [list [expr {$gate_out - $trunk_out}] [lrange $names $trunk_end [expr {$leaf_start - 1}]]]
  dict set result "leaf" [list [expr {$register_arrival - $gate_out}] [lrange $names $leaf_start end]]

  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $stages $index] name master input output cell
    if {[gate_cell $master]} {
      lappend places [list gate $name $master {*}[center $cell]]
    }
  }
  if {$leaf_start < $count} {
    lassign [lindex $stages end] name master input output cell
    lappend places [list leaf $name $master {*}[center $cell]]
  }
  list $result $places
}

proc report_path {clock rank pin register_arrival} {
  lassign [walk_back $pin] status port port_arrival stages
  if {$status ne "ok"} {
    puts "Budget error: $clock $rank [get_full_name $pin]: $port"
    return ""
  }
  lassign [split_path $port $port_arrival $stages $register_arrival] segments places
  puts [format "Budget path: %s %s %.1f %s %s %s %s %.1f" $clock $rank $register_arrival [get_full_name $pin] \
    [center [get_cells -of_objects $pin]] $port [port_place $port] $port_arrival]
  dict for {segment entry} $segments {
    lassign $entry delay names
    puts [format "Budget segment: %s %s %s %.1f %d %s" $clock $rank $segment $delay [llength $names] \
      [expr {[llength $names] ? [join $names ,] : "-"}]]
  }
  foreach place $places {
    puts [format "Budget cell: %s %s %s %s %s %s %s" $clock $rank {*}$place]
  }
  # Every cell of the latest register's path
  if {$rank eq "1"} {
    foreach stage $stages {
      lassign $stage name master input output cell
      puts [format "Budget stage: %s %s %s %s %.1f %.1f %s" $clock $rank $name $master $input $output [center $cell]]
    }
  }
  return $segments
}

# Registers behind each clock gate
# From each gate's output through buffers and inverters to the register clock pins, stopping at the
# next gate, so that a register counts for the last gate in front of it.
set gate_of [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  set queue [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {![gate_cell $master]} {
        dict set gate_of [get_full_name $load] $gate_name
      }
    }
  }
}

# Ports that are clock sources, where every walk has to end
set source_ports [dict create]
foreach clock_object [all_clocks] {
  foreach source [get_property $clock_object sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      dict set source_ports [get_full_name $source] 1
    }
  }
}

set count $::env(BUDGET_COUNT)
foreach clock $::env(BUDGET_CLOCKS) {
  if {[get_clocks -quiet $clock] eq ""} {
    puts "Budget sinks: $clock 0"
    continue
  }

  # Register clock pins of the clock alone, latest first
  # The clock's own register list also holds the macros and the registers of its generated clocks.
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set value [arrival $pin rise]
    if {[string is double -strict $value]} {
      lappend registers [list $value [get_full_name $pin] $pin]
    }
  }
  set registers [lsort -real -decreasing -index 0 $registers]
  puts "Budget sinks: $clock [llength $registers]"

  # The N latest
  set rank 0
  foreach register [lrange $registers 0 [expr {$count - 1}]] {
    lassign $register value name pin
    report_path $clock [incr rank] $pin $value
  }

  # Latest register of each gate group, latest groups first
  set groups [dict create]
  foreach register $registers {
    lassign $register value name pin
    set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "ungated"}]
    lassign [center [get_cells -of_objects $pin]] x y
    if {![dict exists $groups $gate]} {
      dict set groups $gate [list 0 $register $x $x $y $y]
    }
    lassign [dict get $groups $gate] members latest min_x max_x min_y max_y
    dict set groups $gate [list [incr members] $latest [expr {min($min_x, $x)}] [expr {max($max_x, $x)}] \
      [expr {min($min_y, $y)}] [expr {max($max_y, $y)}]]
  }
  set order [lsort -real -decreasing -index 0 [lmap {gate entry} $groups { list [lindex $entry 1 0] $gate }]]
  set index 0
  foreach entry $order {
    set gate [lindex $entry 1]
    lassign [dict get $groups $gate] members latest min_x max_x min_y max_y
    lassign $latest value name pin
    set rank "g[incr index]"
    set segments [report_path $clock $rank $pin $value]
    if {$segments eq ""} continue
    puts [format "Budget group: %s %s %s %d %.1f %.1f %.1f %.1f" $clock $rank $gate $members \
      $min_x $min_y $max_x $max_y]
  }
}
puts "Budget done"

# Clock insertion delay and skew at one corner, read by flow/check_clocks.py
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
puts "Clock check: corner $corner database $database parasitics $parasitics"

# Sinks
# Every register clock pin and every macro clock pin. Clock gates belong to the tree.
set sinks [dict create]
set macro_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
puts "Clock macros: $corner [llength $macro_masters] [dict size $macro_pins]"

# Late arrival of the rising edge at each sink, by clock
set by_clock [dict create]
set unclocked {}
set shared {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend shared $name
    continue
  }
  dict lappend by_clock [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] $name]
}
foreach clock [lsort [dict keys $by_clock]] {
  set ranked [lsort -real -index 0 [dict get $by_clock $clock]]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  puts [format "Clock latency: %s %s %d %.1f %s %.1f %s" $corner $clock [llength $ranked] $latest $latest_pin $earliest $earliest_pin]

  # Registers alone, for the record
  set registers {}
  foreach sink $ranked {
    if {![dict exists $macro_pins [lindex $sink 1]]} {
      lappend registers $sink
    }
  }
  if {[llength $registers]} {
    puts [format "Clock registers: %s %s %d %.1f %s %.1f %s" $corner $clock [llength $registers] {*}[lindex $registers end] {*}[lindex $registers 0]]
  }
}
puts "Clock sinks: $corner [dict size $sinks] unclocked [llength $unclocked] shared [llength $shared]"
foreach name [lrange $unclocked 0 9] {
  puts "Clock unclocked: $name"
}
foreach name [lrange $shared 0 9] {
  puts "Clock shared: $name"
}

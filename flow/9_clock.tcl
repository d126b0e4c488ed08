# Clock tree from the southwest pin, macros on the register tree, then setup and hold repair at SS and FF
set stage_input $::env(FLOW_DIR)/8_place.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $corners 0]

# Port buffers
# Every port meets a buffer of its own. buffer_ports passes over inputs under case analysis, so the
# held test ports are freed for it.
set held_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $held_ports
# buffer_ports also passes over an input whose only load is already a buffer, and the repairs below
# may take out such a buffer that placement's repair put in, leaving the port on logic (revision 4's
# rst_n). Where the settings ask (PORT_BUFFERS_OWN), those buffers go first, so that every input
# gets a port buffer of its own.
if {[info exists ::env(PORT_BUFFERS_OWN)] && $::env(PORT_BUFFERS_OWN)} {
  set port_loads {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
      lappend port_loads [$inst getName]
    }
  }
  if {[llength $port_loads]} {
    remove_buffers [get_cells $port_loads]
  }
  puts "Port buffers: [llength $port_loads] buffers from placement taken off their ports: [join $port_loads {, }]"
}
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set_case_analysis 0 $held_ports

# Macro clocks apart
# The tree builder would balance the memories on a tree of their own, apart from the registers, so
# their clock pins join the register tree once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# Register tree
# Nets of the tree that reach no register run on the trunk layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set tree_options $::env(CLOCK_TREE_OPTIONS)
}
# Where the tree's buffers are of a flavour that the settings bar from logic (CLOCK_CELL_VTS), they
# are freed for the tree builder alone and barred again before any repair.
if {[info exists ::env(CLOCK_CELL_VTS)]} {
  unset_dont_use [concat $::env(CLOCK_ROOT_BUFFER) $::env(CLOCK_BUFFERS)]
}
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -apply_ndr none {*}$tree_options
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Nets of clk ahead of any clock gate
# Nets from the clk port through the tree's buffers. Those that feed only buffers of the tree are
# its trunk.
proc tree_cell {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
set ungated_nets {}
set trunk_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
      set trunk 0
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend ungated_nets $net
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
}

# Trunk rule
# The trunk nets get twice the spacing on the trunk layers. The width table of M6 and M7 has no
# double width, and the router tapers such wires to the least width. The next width it lists,
# 0.16 um, adds capacitance that the tree was not built for and put the latest register 20 ps
# later, so the trunk keeps the least width. The tree is built without rules of its own and
# repair leaves it as it is, so the rule stays out of the repair's way.
create_ndr -name clock_trunk -width $::env(CLOCK_TRUNK_WIDTH) -spacing $::env(CLOCK_TRUNK_SPACING)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk rule: [llength $trunk_nets] nets"
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Macros on the register tree
# Macros whose clock pins lie within MACRO_GROUP_REACH of each other share one buffer beside the
# pins. A second buffer at the driver of a net of clk, ahead of the clock gates, feeds it over the
# trunk layers, so that the long wire stays off the registers' branches. Of the MACRO_TAP_TRIES
# nets nearest the pins that are early enough, the one that clocks the macros nearest
# MACRO_CLOCK_LEAD ahead of the mean lane register at SS is taken. Clocking the macros early eases
# their 50 ps input hold.
set lane_times {}
foreach sink [dict get [clock_arrivals $slow_corner] clk] {
  if {[string match u_lanes.* [lindex $sink 0]]} {
    lappend lane_times [lindex $sink 2]
  }
}
set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]
set target [expr {$lane_mean - $::env(MACRO_CLOCK_LEAD)}]

set groups {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) + abs($group_y - $y) <= $::env(MACRO_GROUP_REACH) * $dbu} {
      lset groups $index 2 [concat $members [list $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $inst]]
  }
}

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc macro_arrival {pins} {
  estimate_parasitics -placement
  tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival_at $pin clk $::slow_corner }]
}

set buffer_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach group $groups {
  lassign $group group_x group_y members
  set pins [lmap inst $members { $inst findITerm clk }]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  place_cell $buffer $x $y
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set feed_buffer [odb::dbInst_create $block $buffer_master macro_clock_feed_buffer_$index]
  set feed [odb::dbNet_create $block macro_clock_feed_$index]
  $feed setSigType CLOCK
  [$feed_buffer findITerm Y] connect $feed
  assign_ndr -ndr clock_trunk -net [$feed getName]
  set sta_pins [lmap inst $members { get_pins "[$inst getName]/clk" }]

  set ranked {}
  foreach tap $ungated_nets {
    set driver [driver_of $tap]
    set drive_time [clock_arrival_at [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] clk $slow_corner]
    if {$drive_time eq "" || $drive_time > $target - 10} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $tap $driver_x $driver_y]
  }
  set best_gap 1e9
  set input [$feed_buffer findITerm A]
  [$buffer findITerm A] connect $feed
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::env(MACRO_TAP_TRIES) - 1}]] {
    lassign $candidate distance tap driver_x driver_y
    place_cell $feed_buffer $driver_x $driver_y
    $input connect $tap
    set arrival [macro_arrival $sta_pins]
    $input disconnect
    if {abs($arrival - $target) < $best_gap} {
      set best [list $tap $arrival $driver_x $driver_y]
      set best_gap [expr {abs($arrival - $target)}]
    }
  }
  lassign $best tap arrival driver_x driver_y
  place_cell $feed_buffer $driver_x $driver_y
  $input connect $tap
  puts [format "Macro clock: %s on %s, %.1f ps at %s, %.1f ps ahead of the mean lane register" \
    [join [lmap inst $members { $inst getName }] ", "] [$tap getName] $arrival $slow_corner [expr {$lane_mean - $arrival}]]
  incr index
}
global_connect
estimate_parasitics -placement

# Scan chains by clock leaf
# Where SCAN_ORDER is leaf (stepping B0), each chain is ordered again by the leaves of the tree
# that now stands, before hold repair (flow/scan_leaf_order.tcl).
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "leaf"} {
  source $::env(FLOW_SCRIPTS)/scan_leaf_order.tcl
  scan_leaf_order $::env(SCAN_CHAINS) $::env(FLOW_DIR)/9_clock_scan_chains.txt
}

# Constraints behind the tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
estimate_parasitics -placement
foreach corner $corners {
  report_clock_arrivals $corner
}

# Repair
# Setup at SS and hold at FF, both corners loaded. The finish of setup repair, which would size
# cells all over and change the tree, is left out. Scan enable is freed for hold, so that the
# shift paths into the scan inputs are padded too.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
set shift_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $shift_ports
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 $shift_ports
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Timing at SS and FF
report_stage_timing 9_clock
foreach corner $corners {
  report_clock_arrivals $corner
}

write_db $::env(FLOW_DIR)/9_clock.odb

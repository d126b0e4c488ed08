# Clock tree: a trunk from the southwest pin on M6 and M7, the register tree, then the macros
set stage_input $::env(FLOW_DIR)/8_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]

# Macro clocks apart
# The tree builder would put the memories on a tree of their own, early against the registers,
# so their clock pins join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst
  $pin disconnect
}

# Trunk
# Nets above the register clusters run on M6 and M7 at twice the width and spacing, driven by
# LVT buffers, to reach the far corner within the insertion cap.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_wire_rc -clock -layers {M6 M7}
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -apply_ndr none
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Macros on the register tree
# Each memory takes the clk leaf net whose driver stands nearest its clock pin.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
foreach inst $macro_clocks {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts [format "Clock: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Constraints behind the tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup
repair_timing -hold
detailed_placement
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(FLOW_DIR)/9_clock.odb

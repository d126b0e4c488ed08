# Clock and scan of the used spare flops, by metal alone: the nearest leaf of their own clock, the
# scan enable of the nearest flop on it, and a place in the nearest of the shortest chains that carry
# that clock. The chain's wires change; no cell is added or moved.
set stage_input $::env(FLOW_DIR)/metal_1_map.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
source $::env(FLOW_SCRIPTS)/rev3/metal.tcl
set block [ord::get_db_block]
set before [cell_places]

# Clock root of a flop
# The clock net is followed back through buffers and inverters to a clock gate's output or a port;
# flops with one root share a clock and its gating.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco: clock of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return gate:[$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no clock root found for [$flop getName]"
}

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

set new_flops {}
foreach name [used_spares] {
  set inst [find_inst $name]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "Metal ECO scan: [llength $new_flops] used spare flops"

# Scan flops by clock root
set by_root [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict lappend by_root [clock_root $inst] $inst
  }
}

# Clock leaves
# The map stage hung each used spare flop on the clock of a register that shares its synthesized
# clock net; its leaf moves to that of the nearest flop with the same root, and its scan enable to
# that flop's.
foreach flop $new_flops {
  set root [clock_root $flop]
  set nearest [lindex [lsort -integer -index 0 [lmap other [dict get $by_root $root] {list [distance $flop $other] $other}]] 0 1]
  connect [iterm_of $flop CLK] [[iterm_of $nearest CLK] getNet]
  connect [iterm_of $flop SE] [[iterm_of $nearest SE] getNet]
  puts "Metal ECO scan: [$flop getName] on clock [[[iterm_of $nearest CLK] getNet] getName] ($root) beside [$nearest getName]"
}

# Chains
# Traced from each scan input: a net passes through buffers and inverter pairs of the repair to the
# scan input of the next flop, the D pin of a lockup latch or the scan-out gate. Functional loads of
# the same nets are left aside.
proc next_scan_pin {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] current inverted
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $cell] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D") ||
          ([string match scan_out_gate_* [$inst getName]] && $pin eq "B")} {
        if {$inverted} {
          error "eco: the scan path from net [$net getName] to [$inst getName] inverts"
        }
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $cell]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] scan successors of net [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      set iterm [next_scan_pin $net]
      set inst [$iterm getInst]
      lappend members [list $inst $iterm]
      if {[string match scan_out_gate_* [$inst getName]]} break
      set net [[$inst findITerm [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]] getNet]
    }
    lappend chains $members
  }
  return $chains
}

proc flop_count {members} {
  llength [lsearch -all -inline -glob [lmap member $members {[[lindex $member 0] getMaster] getName}] SDF*]
}

set chains [trace_chains]

# Flops whose clock few chains carry go last, when every chain may be among the shortest.
proc chains_with_root {chains root} {
  set count 0
  foreach members $chains {
    foreach member $members {
      set inst [lindex $member 0]
      if {[string match SDF* [[$inst getMaster] getName]] && [clock_root $inst] eq $root} {
        incr count
        break
      }
    }
  }
  return $count
}
set new_flops [lmap pair [lsort -integer -decreasing -index 0 [lmap flop $new_flops {list [chains_with_root $chains [clock_root $flop]] $flop}]] {lindex $pair 1}]
foreach flop $new_flops {
  set root [clock_root $flop]
  set lengths [lmap members $chains {flop_count $members}]
  set shortest [tcl::mathfunc::min {*}$lengths]

  # Nearest flop of the same root in a chain of the shortest length
  set best {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $lengths $chain] != $shortest} continue
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set inst [lindex $members $index 0]
      if {![string match SDF* [[$inst getMaster] getName]] || [clock_root $inst] ne $root} continue
      set next [lindex $members [expr {$index + 1}] 0]
      if {[string match scan_lockup_* [$next getName]]} continue
      set cost [distance $flop $inst]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index]
      }
    }
  }
  if {![llength $best]} {
    error "eco: no chain of the shortest length carries the clock of [$flop getName]"
  }
  lassign $best cost chain index

  # Stitch between the flop found and its successor
  set previous [lindex $chains $chain $index 0]
  set successor_pin [lindex $chains $chain [expr {$index + 1}] 1]
  connect [iterm_of $flop SI] [$successor_pin getNet]
  connect $successor_pin [[iterm_of $flop QN] getNet]
  puts "Metal ECO scan: [$flop getName] into chain $chain after [$previous getName]"
  set chains [trace_chains]
}

# Chain report in the stitch stage's form
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set flops {}
  foreach member $members {
    set inst [lindex $member 0]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }
  for {set index 1} {$index < [llength $members] - 1} {incr index} {
    set inst [lindex $members $index 0]
    if {[string match scan_lockup_* [$inst getName]]} {
      puts $report "chain $chain lockup [$inst getName] between [[lindex $members [expr {$index - 1}] 0] getName] and [[lindex $members [expr {$index + 1}] 0] getName]"
    }
  }
  puts $report [format "chain %2d length %5d head %s tail %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end]]
  lappend lengths [llength $flops]
}
close $report
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "Metal ECO scan: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {$spread > 1} {
  error "eco: chains differ by $spread flops"
}
check_cells_kept $before
write_touched metal_2_scan
write_db $::env(FLOW_DIR)/metal_2_scan.odb

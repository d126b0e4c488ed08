# Scan chains stitched by location after the first global placement
set stage_input $::env(FLOW_DIR)/6_global_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set scan_enable [[$block findBTerm scan_en] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a flop
# The clock net is followed back through buffers and clock gates, to the clk port or to the
# clk_csr gate in u_clocking.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return clk
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell] && [string match $::env(CSR_GATE_INSTANCE) [$inst getName]]} {
      return clk_csr
    }
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: no clock root found for [$flop getName]"
}

# Flops by domain
set by_domain [dict create clk {} clk_csr {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_domain [clock_domain $inst] $inst
  }
}

# Order by location
# Bands of BAND_HEIGHT from south to north, taken west to east and back, so that each chain
# covers a compact stretch. The clk_csr flops come last, behind one lockup latch.
proc serpentine {flops band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set order [concat [serpentine [dict get $by_domain clk] $::env(SCAN_BAND_HEIGHT)] [serpentine [dict get $by_domain clk_csr] $::env(SCAN_BAND_HEIGHT)]]
set total [llength $order]
puts "Scan stitch: [llength [dict get $by_domain clk]] flops on clk, [llength [dict get $by_domain clk_csr]] on clk_csr"

# Scan outputs apart
# The netlist ties scan_out low, possibly over one shared net; each output gets a net of its own.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 1 || [llength [$net getITerms]]} {
    if {$net ne "NULL"} {
      $bterm disconnect
    }
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}

set and_master [$db findMaster $::env(SCAN_AND_CELL)]
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
set start 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Chain head
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in_${chain}_net"]
    [$block findBTerm "scan_in\[$chain\]"] connect $head_net
  }
  set previous_net $head_net
  set previous NULL
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    if {$previous ne "NULL" && [clock_domain $previous] eq "clk" && [clock_domain $flop] eq "clk_csr"} {
      # Lockup latch
      # The latch holds the clk flop's value through the high phase, so the later clk_csr edge
      # still sees the old one.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_net"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
      puts $report "chain $chain lockup [$latch getName] between [$previous getName] and [$flop getName]"
    }
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$flop getName]_scan_net"]
      [$flop findITerm QN] connect $previous_net
    }
    set previous $flop
  }

  # Chain end
  # scan_out is scan_en AND the last flop, so it holds 0 in functional mode.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous_net
  [$gate findITerm Y] connect [port_net "scan_out\[$chain\]"]
  puts $report [format "chain %2d length %5d head %s tail %s" $chain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
}
remove_unloaded_ties

# Clock gate test enables
# A gate whose test enable synthesis tied off opens with scan_en, so shift reaches its flops.
set tied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$net eq "NULL" || ($driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
    if {$net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr tied
  }
}
remove_unloaded_ties
global_connect
close $report
puts "Scan stitch: $total flops in $chains chains, $lockups lockup latches, $tied clock gates joined to scan_en"

write_db $::env(FLOW_DIR)/7_scan_stitch.odb

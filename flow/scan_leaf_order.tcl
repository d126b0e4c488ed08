# Scan chains ordered by clock leaf, once the clock tree stands
# Sourced by the clock stage after the tree is built and before repair, where SCAN_ORDER=leaf.
# Placement stitched each chain by location, before any tree existed, so neighbours in a chain sit
# on different leaves of the tree about as often as not, and at FF a shift path from one flop's QN
# straight into the next one's SI holds only where the capture leaf is not later than the launch
# leaf. Each chain keeps its flops, its head, its lockup latch (on its own leaf) and its end;
# inside it the flops that one leaf net clocks now follow each other, in the order in which the
# chain first met that leaf, so a shift path crosses between leaves only where the chain leaves a
# leaf's group. The groups keep the chain's order by location, so the chain's wire stays local.

# The element of the chain that a net feeds: a flop's SI, the lockup latch's D or the scan_out
# gate, found through the buffers and inverter pairs that placement's repair put on the way, its
# clock inverters used as inverters (CKINVDC) among them.
# Returns the kind, the instance and the net at its pin.
proc scan_leaf_next {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $cell]} {
        lappend found [list flop $inst $current]
      } elseif {$pin eq "D" && [string match scan_lockup_* $name]} {
        lappend found [list lockup $inst $current]
      } elseif {$pin eq "B" && [string match scan_out_gate_* $name]} {
        lappend found [list end $inst $current]
      } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: net [$net getName] leads to [llength $found] elements of a chain"
  }
  return [lindex $found 0]
}

# Buffers whose output no longer reaches a pin, once the chains take their flops' outputs directly
proc scan_leaf_remove_idle_buffers {} {
  set removed 0
  while 1 {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          lappend idle $inst
        }
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc scan_leaf_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_net"]
    $output connect $net
  }
  return $net
}

# Flops in the order given, grouped by clock leaf net; a group stands where the list first meets it.
proc scan_leaf_groups {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered {}
  dict for {leaf members} $groups {
    lappend ordered {*}$members
  }
  return $ordered
}

proc scan_leaf_crossings {flops} {
  set crossings 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

proc scan_leaf_order {chains report_path} {
  set block [ord::get_db_block]
  set report [open $report_path w]
  set before 0
  set after 0
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Walk the chain from its port
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head_net NULL
    set segments [list {}]
    set lockup NULL
    while 1 {
      lassign [scan_leaf_next $net] kind inst pin_net
      if {$head_net eq "NULL"} {
        set head_net $pin_net
      }
      if {$kind eq "flop"} {
        lset segments end [concat [lindex $segments end] [list $inst]]
        set net [scan_leaf_output_net $inst]
      } elseif {$kind eq "lockup"} {
        set lockup $inst
        lappend segments {}
        set net [[$inst findITerm Q] getNet]
      } else {
        set end_gate $inst
        break
      }
    }
    if {[llength $segments] > 2} {
      error "scan order: chain $chain holds more than one lockup latch"
    }

    # Order by leaf, each segment apart, and join again
    set ordered_segments {}
    foreach segment $segments {
      incr before [scan_leaf_crossings $segment]
      set ordered [scan_leaf_groups $segment]
      incr after [scan_leaf_crossings $ordered]
      lappend ordered_segments $ordered
    }
    set members [concat {*}$segments]
    foreach flop $members {
      [$flop findITerm SI] disconnect
    }
    set previous_net $head_net
    set index 0
    foreach ordered $ordered_segments {
      if {$index == 1} {
        set last [lindex $ordered_segments 0 end]
        # The latch keeps the leaf of the tree that it sits on: the chain's new last clk flop may lie
        # elsewhere, and a latch joined to that flop's leaf took 72 ps of clock slew over the wire
        # (trial B0-7's sign-off, limit 60 ps).
        [$lockup findITerm D] disconnect
        [$lockup findITerm D] connect $previous_net
        set previous_net [[$lockup findITerm Q] getNet]
        puts $report "chain $chain lockup [$lockup getName] between [$last getName] and [[lindex $ordered 0] getName]"
      }
      foreach flop $ordered {
        [$flop findITerm SI] connect $previous_net
        set previous_net [scan_leaf_output_net $flop]
      }
      incr index
    }
    [$end_gate findITerm B] disconnect
    [$end_gate findITerm B] connect $previous_net
    set flat [concat {*}$ordered_segments]
    incr total [llength $flat]
    puts $report [format "chain %2d length %5d head %s tail %s" $chain [llength $flat] \
      [[lindex $flat 0] getName] [[lindex $flat end] getName]]
  }
  close $report
  set removed [scan_leaf_remove_idle_buffers]
  puts "Scan order: $total flops in $chains chains by clock leaf, crossings between leaves $before before, $after after;\
 $removed buffers that fed only scan inputs removed"
}

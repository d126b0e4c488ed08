# The database without its unused spare cells, for the project's clock and scan checks
# An unused spare drives nothing, and a tie cell of its cluster holds every input and clock pin, so
# it is no sink of any clock and no member of any chain. Each one is checked to be so before it is
# left out; a spare that the ECO uses (STRIP_USED lists them) stays, as does any cell that is not
# such a spare, and then each tie cell that drives nothing. The result is written to STRIP_OUT.odb
# and STRIP_OUT.v; the database itself is not changed.
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STRIP_DB)
set block [ord::get_db_block]

set used [dict create]
if {[info exists ::env(STRIP_USED)] && $::env(STRIP_USED) ne ""} {
  set channel [open $::env(STRIP_USED)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set used $name 1
  }
  close $channel
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set left_out 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match TIE* $master] || [string match spare_fill_* $name]} continue
  if {[dict exists $used $name]} {
    incr kept
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "strip: unused spare $name drives net [$net getName]"
      }
    } elseif {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} {
      error "strip: unused spare $name has pin [[$iterm getMTerm] getName] off its tie cells"
    }
  }
  odb::dbInst_destroy $inst
  incr left_out
}
set ties 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr ties
  }
}
puts "Strip: $left_out unused spare cells and $ties idle tie cells left out, $kept used spares kept"
write_db $::env(STRIP_OUT).odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STRIP_OUT).v

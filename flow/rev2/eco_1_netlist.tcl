# Netlist edits of the plan on release 1.0.1's final database, then the dead-logic sweep
set stage_input $::env(ECO_START_DB)
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Start cells
set start_cells [lmap inst [$block getInsts] {$inst getName}]
write_list $::env(FLOW_DIR)/eco_start_cells.txt $start_cells

# Plan
set channel [open $::env(ECO_PLAN)]
set plan [split [string trim [read $channel]] \n]
close $channel
puts "ECO netlist: [llength $plan] plan lines"

# New flops take their scan twins at once; the next stages place, clock and stitch them.
lassign $::env(ECO_FLOP_MAP) synthesized_flop scan_flop
set added {}
set old_drivers {}
foreach line $plan {
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lassign $words - name cell
      if {$cell ne $synthesized_flop} {
        error "eco: new register $name is a $cell, not $synthesized_flop"
      }
      set inst [odb::dbInst_create $block [$db findMaster $scan_flop] [db_name $name]]
      lappend added [$inst getName]
    }
    output {
      lassign $words - name pin net_name
      connect [iterm_of [find_inst $name] $pin] [odb::dbNet_create $block $net_name]
    }
    cell {
      lassign $words - name cell source
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        error "eco: no cell $cell"
      }
      lappend added [[odb::dbInst_create $block $master $name] getName]
    }
    connect {
      lassign $words - name pin
      connect [iterm_of [find_inst $name] $pin] [reference_net [lrange $words 3 end]]
    }
    clock {
      lassign $words - name - like
      connect [iterm_of [find_inst $name] CLK] [[iterm_of [find_inst $like] CLK] getNet]
    }
    drive {
      lassign $words - kind first second
      switch $kind {
        pin {
          set iterm [iterm_of [find_inst $first] $second]
          set old [$iterm getNet]
          connect $iterm [reference_net [lrange $words 4 end]]
          if {$old ne "NULL" && [driver_of $old] ne "NULL"} {
            lappend old_drivers [[driver_of $old] getInst]
          }
        }
        net {
          set from [[iterm_of [find_inst $first] $second] getNet]
          move_loads $from [reference_net [lrange $words 4 end]]
          lappend old_drivers [find_inst $first]
        }
        output {
          set from [port_function_net $first]
          set driver [driver_of $from]
          move_loads $from [reference_net [lrange $words 3 end]]
          lappend old_drivers [$driver getInst]
        }
        default {
          error "eco: plan line not understood: $line"
        }
      }
    }
    default {
      error "eco: plan line not understood: $line"
    }
  }
}

# Scan enable of the new flops, from the nearest flop later; tied to the release's enable for now
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $added {
  set inst [$block findInst $name]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    connect [iterm_of $inst SE] $scan_enable
  }
}

# Dead logic
set removed [sweep_dead $old_drivers]
foreach name $removed {
  if {$name ni $start_cells} {
    error "eco: the sweep removed $name, which the plan had just added"
  }
}
global_connect
write_list $::env(FLOW_DIR)/eco_1_netlist_added.txt $added
write_list $::env(FLOW_DIR)/eco_removed_cells.txt $removed
write_touched eco_1_netlist
puts "ECO netlist: [llength $added] cells added, [llength $removed] removed, [dict size $::eco_touched] nets touched"

write_db $::env(FLOW_DIR)/eco_1_netlist.odb
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/eco_1_netlist.v

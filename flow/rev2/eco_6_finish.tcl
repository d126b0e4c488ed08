# Vt choice of the new cells, fill and the stage's views
set stage_input $::env(FLOW_DIR)/eco_5_timing.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
set ::eco_repaired 1
set db [ord::get_db]
set block [ord::get_db_block]
read_spef $::env(FLOW_DIR)/eco_5_timing.spef

# Vt choice
# A new cell takes its regular-Vt twin unless the worst setup path through it then falls under
# the flow's margin, or a hold path under zero; the twins share every footprint, so nothing moves.
proc worst_through {inst side} {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  set paths [find_timing_paths -through $pins -path_delay $side]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}
set kept {}
set swapped 0
foreach name [eco_cells] {
  set inst [find_inst $name]
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem vt]} continue
  set regular [$db findMaster ${stem}R]
  if {$regular eq "NULL"} {
    lappend kept "$name (no regular-Vt twin)"
    continue
  }
  $inst swapMaster $regular
  set setup [worst_through $inst max]
  set hold [worst_through $inst min]
  if {$setup < $::env(SETUP_MARGIN) || $hold < 0} {
    $inst swapMaster $master
    lappend kept "$name ([$master getName], setup [format %.1f $setup] ps as regular Vt)"
  } else {
    incr swapped
  }
}
puts "ECO Vt: $swapped new cells to regular Vt, [llength $kept] kept: [join $kept {, }]"
set flavours [dict create]
foreach name [eco_cells] {
  regexp {_ASAP7_75t_(\w+)$} [[[find_inst $name] getMaster] getName] -> vt
  dict incr flavours $vt
}
puts "ECO Vt: new cells by flavour $flavours"

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/eco_6_finish.odb
write_def $::env(FLOW_DIR)/eco_6_finish.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/eco_6_finish.v
eco_timing eco_6_finish

# Pins by interface: streams and AXI4-Lite west and east, test north, clock at the southwest corner,
# and each bus in index order along its edge
set stage_input $::env(FLOW_DIR)/1_floorplan.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Top of the south macro band and its keep-out
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$core yMin] + $dbu} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set west_low [expr {$band_top / double($dbu) + $::env(MACRO_HALO) + 2}]
set west_high [expr {$die_height - 2}]

set west [ports_matching {^(sr_|csr_|rst_n$|rst_csr_n$|clk_csr_en$)}]
set east [ports_matching {^cn_}]
set north [ports_matching {^(scan_|test_mode$)}]
set_io_pin_constraint -pin_names $west -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# Buses in index order
# Each bus is a group whose bits the pin placer keeps together and in the order given, so that the
# top level meets bit 0 to bit n in a row along the edge.
proc index_of {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[\d+\]$} [$bterm getName] -> base]} {
    dict lappend buses $base [$bterm getName]
  }
}
dict for {base bits} $buses {
  if {[llength $bits] < 2} continue
  set ordered [lsort -command {apply {{a b} { expr {[index_of $a] - [index_of $b]} }}} $bits]
  set_io_pin_constraint -group -order -pin_names $ordered
}

# Clock root
# The spine ends at the southwest corner, below the macro band's west end.
set clock_y [expr {[$core yMin] / double($dbu) + 1}]
place_pin -pin_name clk -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0 $clock_y] -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

write_db $::env(FLOW_DIR)/2_pins.odb

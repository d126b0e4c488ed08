# Power grid: M1 rails, M8 and M9 straps, via stacks to the rails and the macros' M4 pins
set stage_input $::env(FLOW_DIR)/3_tapcell.odb
source $::env(FLOW_SCRIPTS)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::env(STRAP_LAYERS) horizontal_layer vertical_layer

# Core grid
# Rails join the vertical straps by via stacks. Horizontal straps stay off the rows: a strap
# there would block the stacks of the rails beside it along its whole length.
define_pdn_grid -name core -voltage_domains CORE -pins $vertical_layer
add_pdn_stripe -grid core -layer $::env(RAIL_LAYER) -width 0.018 -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $::env(VERTICAL_STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset [expr {$::env(STRAP_PITCH) / 4.0}]
# Cut pitches wider than the defaults, which break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers [list $::env(RAIL_LAYER) $vertical_layer] -cut_pitch 0.114

# Macro grids
# Horizontal straps cross each macro and tie the vertical straps together above it, and the
# macros' supply pins run along M4 under the vertical straps.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains CORE
add_pdn_stripe -grid macros -layer $horizontal_layer -width $::env(HORIZONTAL_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid macros -layers [list $horizontal_layer $vertical_layer] -cut_pitch 0.114
add_pdn_connect -grid macros -layers [list M4 $vertical_layer] -cut_pitch 0.114

pdngen

# Supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins are not connected"
}

write_db $::env(FLOW_DIR)/4_pdn.odb

# V1 spacing of the metal-only ECO's GDS: the deck's end-cap dependent V1 corner spacing is checked
# over the whole die. A cell cannot move in a metal-only ECO, so a marker stops the stage; with none,
# the database is the ECO's final one.
set stage_input $::env(FLOW_DIR)/metal_4_timing.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
set markers {}
set channel [open $::env(ECO_MARKERS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "metal: unparsed marker line: $line"
  }
  lappend markers $line
}
close $channel
puts "Metal ECO V1: [llength $markers] markers"
if {[llength $markers]} {
  error "metal: V1 markers in the ECO's GDS: [join $markers {; }]"
}
write_db $::env(FLOW_DIR)/metal_5_v1.odb
write_def $::env(FLOW_DIR)/metal_5_v1.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/metal_5_v1.v

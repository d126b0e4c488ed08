# Filler cells in every row gap, supplies, and the final database, DEF and netlist
set stage_input $::env(FLOW_DIR)/10_route.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Rows left with a gap
set block [ord::get_db_block]
set covered [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set edge [$box xMin]
  if {![dict exists $covered [$box yMin]]} {
    incr gaps
    continue
  }
  foreach span [lsort -integer -index 0 [dict get $covered [$box yMin]]] {
    lassign $span low high
    if {$high <= [$box xMin] || $low >= [$box xMax]} continue
    if {$low > $edge} {
      incr gaps
    }
    set edge [expr {max($edge, $high)}]
  }
  if {$edge < [$box xMax]} {
    incr gaps
  }
}
puts "Fill: $gaps gaps left in [llength [$block getRows]] rows"

# Final views
# The database and DEF are written ahead of extraction, which drops the router's patches. The
# netlist leaves out the filler cells, which have no function.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v

# Timing on extracted wires
# The kit has one set of extraction rules, so one file serves every corner. The own checks find it
# by corner name in final_parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
file mkdir $::env(FLOW_DIR)/final_parasitics
foreach corner {SS TT FF} {
  file delete $::env(FLOW_DIR)/final_parasitics/$corner.spef
  file link -symbolic $::env(FLOW_DIR)/final_parasitics/$corner.spef ../final.spef
}
report_stage_timing final

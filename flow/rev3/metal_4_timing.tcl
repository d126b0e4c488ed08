# Setup and hold of the metal-only ECO on extracted wires, in both modes at the slow and fast
# corners: no cell may be resized or added, so the stage checks and does not repair.
set stage_input $::env(FLOW_DIR)/metal_3_route.odb
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
source $::env(FLOW_SCRIPTS)/rev2/eco.tcl
source $::env(FLOW_SCRIPTS)/rev3/metal.tcl
read_spef $::env(FLOW_DIR)/metal_3_route.spef

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "Metal ECO timing: setup WNS %.1f ps, hold WNS %.1f ps over both modes and corners" $setup $hold]
global_connect
write_db $::env(FLOW_DIR)/metal_4_timing.odb
write_def $::env(FLOW_DIR)/metal_4_timing.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/metal_4_timing.v
metal_timing metal_4_timing
if {$setup < 0 || $hold < 0} {
  error "metal: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps; a metal-only ECO mends a miss only with spare cells"
}

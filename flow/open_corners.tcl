# Views at each corner of CORNERS, the previous stage's database, constraints and wire values
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $stage_input
# The first mode named takes over the session's default mode, before any constraints are read.
set_mode func
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/wires.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

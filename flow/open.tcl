# Libraries, the previous stage's database, constraints and wire values
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $stage_input
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/wires.tcl

# Second round of the V1 spacing ECO: the cells under the markers that the first round's moves made
# move one row again (flow/13_drc_eco.tcl)
set ::env(DRC_ECO_ROUND) 2
source $::env(FLOW_SCRIPTS)/13_drc_eco.tcl

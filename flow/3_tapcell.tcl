# Well taps, with rows cut back from the macros by their keep-out
set stage_input $::env(FLOW_DIR)/2_pins.odb
source $::env(FLOW_SCRIPTS)/open.tcl

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $::env(FLOW_DIR)/3_tapcell.odb

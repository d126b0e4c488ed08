# Slow-corner views for every stage
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Buffers and inverters of the flavours in CLOCK_CELL_VTS, where the settings name any, for the
# clock tree
if {[info exists ::env(CLOCK_CELL_VTS)]} {
  foreach vt $::env(CLOCK_CELL_VTS) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

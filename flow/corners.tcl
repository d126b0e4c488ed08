# Views at each corner of CORNERS, the slow one first
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners [string tolower $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  set corner_libraries($corner) {}
  foreach vt {RVT LVT} {
    lappend corner_libraries($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  if {[info exists ::env(CLOCK_CELL_VTS)]} {
    foreach vt $::env(CLOCK_CELL_VTS) {
      lappend corner_libraries($corner) $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
  }
  # The memories have one typical view, which serves every corner.
  foreach macro $::env(MACRO_NAMES) {
    lappend corner_libraries($corner) $lib_dir/$macro.lib
  }
  foreach library $corner_libraries($corner) {
    read_liberty -corner $corner $library
  }
}

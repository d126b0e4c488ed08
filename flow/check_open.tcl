# Libraries of one corner and the database under check, for the own checks
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "check: no database $database"
}

# Libraries of every Vt flavour at the corner
# The macros have a typical view only, which stands in at every corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

# Database or DEF
if {[file extension $database] eq ".def"} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_NAMES) {
    read_lef $lef_dir/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}

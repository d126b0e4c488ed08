# Synthesis of an ECO's patch block onto the kinds of gate that the spare clusters hold
# Words: PATCH.v OUT.v CELL... The block is mapped for least area with every other cell barred,
# from the slow corner's RVT libraries, the flavour of the spare cells.
lassign $argv patch out
set kinds [lrange $argv 2 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set_thread_count 1
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
set barred {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_name $lib_cell] ni $kinds} {
    lappend barred [get_name $lib_cell]
  }
}
set_dont_use $barred
read_rtl -top eco_patch $patch
link_design eco_patch
synthesize -goal area -effort high
report_results
write_netlist -flat $out

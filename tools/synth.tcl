# Synthesis of brayer_poa for ASAP7 at the slow corner
set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $env(THREADS)

# Libraries
# RVT first, since the first file sets the units; SLVT stays out until Vt recovery.
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come with the scan swap and clock gates only
# from the RTL. The smallest drives crowd the routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Register policy
# Registers keep their names and polarity, and none is joined or dropped as constant, so the
# sign-off comparison against the RTL pairs every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit boundaries
# Modules are kept only to name the cells by unit, and logic is optimised across them.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# Instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(FUNC_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
# Effort: medium unless the build sets SYNTH_EFFORT (the speed grade takes high).
set effort [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/$top.v

# Cells by unit
set counts [dict create]
set areas [dict create]
set area_of [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}
set netlist [open $out_dir/$top.v r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
  if {![dict exists $area_of $cell]} continue
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || [string first . $name] < 0} { set unit (top) }
  dict incr counts $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + [dict get $area_of $cell]}]
}
close $netlist
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-16s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-16s %8d %12.1f" total $total_cells $total_area]
close $report

# Synthesis of brayer_poa stepping B0 for ASAP7 at the slow corner, in two runs
#   gatesyn tools/synth_b0.tcl gates    revision 3's RTL with clock gates, into $SYNTH_DIR/gates
#   gatesyn tools/synth_b0.tcl cells    the logic of that netlist built anew around its flip-flops
# The kit's flip-flops have only an inverted output QN, and the first run keeps every register's
# polarity, so it puts an inverter behind most registers and maps the logic that they feed as if
# the true output were there. The second run reads the first one's netlist, in which every
# register is already a QN-only cell of the kit: the flip-flops, clock gates and macros stay as
# they are, with their names, and all plain logic cells, the inverters behind the registers among
# them, are dissolved and built anew, so that the logic reads QN and takes up the inversion. The
# registers and what they store do not change. Its stages lead from the first netlist to the
# second, so the equivalence check proves the two runs one after the other.
set step [lindex $argv 0]
if {$step ni {gates cells}} {
  error "synth_b0.tcl: the step is gates or cells, not '$step'"
}
set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set gates_dir $out_dir/gates
file mkdir $gates_dir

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

# Registers keep their names and polarity, and none is joined or dropped as constant, so that the
# sign-off's comparisons pair every bit with the RTL's.
set_register_policy keep
set_keep_registers

if {$step eq "gates"} {
  # Barred cells, as release 1.0.1's synthesis bars them, but for the clock gate that the
  # enables of registers take
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx1* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
  set_design_rules -same_polarity
  set_keep_hierarchy -all -across
  # Registers with an enable take a clock gate in place of the multiplexer that feeds their own
  # output back, where enough of them share the enable; layout joins each gate's test enable to
  # scan_en, as it does for the RTL's own gates.
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
  read_rtl -top $top {*}$env(RTL_FILES)
  link_design $top
  set stage_dir $gates_dir/stages
  set netlist $gates_dir/$top.v
  set flat 0
} else {
  # The inverting gates of the smallest drives are allowed here, since they take up the
  # inversion of QN; the smallest inverters and buffers stay barred.
  set_dont_use {*x1p*_ASAP7* INVxp*_ASAP7* BUFxp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
  set_design_rules -same_polarity -rebuild cells
  set_keep_hierarchy -all -across
  read_rtl -top $top $gates_dir/$top.v
  link_design $top
  set stage_dir $out_dir/stages
  set netlist $out_dir/$top.v
  set flat 1
}

# Clock gates, those of the RTL and those of the first run
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(FUNC_SDC)

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $stage_dir
report_results
# The first run's netlist keeps the units' modules, so that the second run's new cells are named
# by unit as the first run's are; the second run's is flat.
if {$flat} {
  write_netlist -flat -paths $netlist
} else {
  write_netlist $netlist
}

# Cells by unit, of the flat netlist
if {!$flat} {
  exit
}
set counts [dict create]
set areas [dict create]
set area_of [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}
set stream [open $netlist r]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} continue
  if {![dict exists $area_of $cell]} continue
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || [string first . $name] < 0} { set unit (top) }
  dict incr counts $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + [dict get $area_of $cell]}]
}
close $stream
set report [open [file dirname $netlist]/cells_by_unit.txt w]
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

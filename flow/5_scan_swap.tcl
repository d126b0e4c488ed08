# Scan flops in place of the plain flops, all enabled by scan_en
set stage_input $::env(FLOW_DIR)/4_pdn.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap by cell
# The reset synchronizers stay plain, so that nothing but the second stage reads the first.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops swapped, [llength $kept] kept plain: $kept"

# Flops left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: [llength $plain] sequential cells without scan: [join $plain {, }]"

write_db $::env(FLOW_DIR)/5_scan_swap.odb
write_def $::env(FLOW_DIR)/5_scan_swap.def

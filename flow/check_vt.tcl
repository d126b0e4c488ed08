# Cells by master and the TT power of the database, read by flow/check_vt.py
source $::env(FLOW_SCRIPTS)/check_open.tcl
read_sdc $::env(CHECK_SDC)

# Cells by master
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set cells [open $::env(CHECK_OUT)/cells.txt w]
dict for {master count} $counts {
  puts $cells "$master $count"
}
close $cells

# Power by group
report_power -format json -digits 6 > $::env(CHECK_OUT)/power.json
puts "Vt check: database $database corner $corner"

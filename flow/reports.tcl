# Reports of the stages after placement

# Clock arrivals at the register and macro clock pins
# An arrival is taken midway between the early and the late one, as sign-off takes it. Clock gates
# are not sinks of the tree and are left out.
proc clock_arrivals {corner} {
  set macro_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == [$master getName]" *]
      }
    }
  }
  set macro_pins [dict create]
  foreach pin [get_pins -of_objects $macro_cells -filter is_register_clock] {
    dict set macro_pins [get_full_name $pin] $pin
  }
  set sinks $macro_pins
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set found {}
  foreach pin [dict values $sinks] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set kind [expr {[dict exists $macro_pins [get_full_name $pin]] ? "macro" : "register"}]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set seen {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      if {$clock in $seen} continue
      lappend seen $clock
      dict lappend found $clock [list [get_full_name $pin] $kind [expr {($early + $late) / 2.0}]]
    }
  }
  return $found
}

proc arrival_summary {arrivals} {
  set times [lmap sink $arrivals { lindex $sink 2 }]
  list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# One line a clock: registers, macros, skew over both and insertion
proc report_clock_arrivals {corner} {
  dict for {clock sinks} [clock_arrivals $corner] {
    set registers [lsearch -all -inline -index 1 $sinks register]
    set macros [lsearch -all -inline -index 1 $sinks macro]
    lassign [arrival_summary $sinks] count low high mean
    lassign [arrival_summary $registers] register_count register_low register_high register_mean
    set line [format "Clock %s at %s: %d registers %.1f to %.1f ps (mean %.1f)" $clock $corner \
      $register_count $register_low $register_high $register_mean]
    if {[llength $macros]} {
      lassign [arrival_summary $macros] macro_count macro_low macro_high
      append line [format ", %d macros %.1f to %.1f ps" $macro_count $macro_low $macro_high]
    }
    puts [format "%s; insertion %.1f ps, skew %.1f ps" $line $high [expr {$high - $low}]]
  }
}

# Arrival of a clock's rising edge at one pin; empty if it does not get there
proc clock_arrival_at {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Timing of a stage at every corner, into FLOW_DIR/NAME_timing.rpt, with the macros' paths and the
# worst figures in the log
proc report_stage_timing {name} {
  set timing $::env(FLOW_DIR)/${name}_timing.rpt
  set memories {}
  foreach macro $::env(MACRO_NAMES) {
    lappend memories {*}[get_cells -hierarchical -filter "ref_name == $macro" *]
  }
  report_wns -digits 1 > $timing
  report_tns -digits 1 >> $timing
  report_worst_slack -min -digits 1 >> $timing
  report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 >> $timing
  report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 >> $timing
  report_checks -path_delay max -group_path_count 500 -format end -digits 1 >> $timing
  puts "Macro paths: read setup, write setup, write hold"
  foreach {side direction} {max -from max -to min -to} {
    report_checks -path_delay $side $direction $memories -fields {fanout capacitance slew} -digits 1 >> $timing
    report_checks -path_delay $side $direction $memories -format end -digits 1
  }
  report_design_area
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Hand-off constraints of one mode at one corner in a fresh timer, read by flow/check_handoff_sdc.py
# Only what a chip team gets is read: the kit's Liberty, the hand-off netlist, its SPEF and the SDC.
fconfigure stdout -buffering line
proc step {name} {
  puts "Check step: $name"
}
set corner $::env(CHECK_CORNER)

step liberty
set lib_dir $::env(CHECK_LIB_DIR)
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(CHECK_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

step netlist
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

step parasitics
read_spef $::env(CHECK_SPEF)

step constraints
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "Error: $message"
  exit 1
}

# Requests of the check, one a line: path, group, reference, held and window
set requests {}
set channel [open $::env(CHECK_REQUESTS)]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    lappend requests [split $line "\t"]
  }
}
close $channel
proc requests_of {kind} {
  lmap request $::requests { expr {[lindex $request 0] eq $kind ? [lrange $request 1 end] : [continue]} }
}

# Timing first
# The timer's defaults are sign-off's analysis: on-chip variation with recovery, removal and gating
# checks. This timer aborts in find_timing_paths, at random, when anything touches the design after
# the reads and before the first full update, so worst_slack runs before write_sdc and the searches.
step timing
set worst [dict create max [worst_slack -max] min [worst_slack -min]]
write_sdc -no_timestamp -digits 6 $::env(CHECK_EFFECTIVE)
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    puts "Check slack: $side none"
    continue
  }
  set end [lindex $ends 0]
  puts [format "Check slack: %s %.3f %s %s" $side [dict get $worst $side] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Worst path of each port group
# All constrained paths from the group's inputs, and to its outputs, on each side. A search frees
# the path ends of the one before, so each is read before the next.
proc worst_end {best ends} {
  foreach end $ends {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $best
}
foreach request [requests_of group] {
  lassign $request name inputs outputs
  foreach side {max min} {
    set best ""
    if {[llength $inputs]} {
      set best [worst_end $best [find_timing_paths -path_delay $side -from [get_ports $inputs] -sort_by_slack \
        -group_path_count 1]]
    }
    if {[llength $outputs]} {
      set best [worst_end $best [find_timing_paths -path_delay $side -to [get_ports $outputs] -sort_by_slack \
        -group_path_count 1]]
    }
    if {$best eq ""} {
      puts "Check group: $name $side none"
    } else {
      puts [format "Check group: %s %s %.3f %s\t%s" $name $side {*}$best]
    }
  }
}

# Slack here of the paths that sign-off found worst
foreach request [requests_of path] {
  lassign $request side start finish
  # A report names a register by its instance, and a table by its pin.
  set options [list -path_delay $side]
  if {[llength [get_ports -quiet $start]]} {
    lappend options -from [get_ports $start]
  } elseif {[llength [get_cells -quiet $start]]} {
    lappend options -from [get_cells $start]
  } elseif {[llength [get_pins -quiet $start]]} {
    lappend options -through [get_pins $start]
  }
  if {[llength [get_ports -quiet $finish]]} {
    lappend options -to [get_ports $finish]
  } elseif {[llength [get_cells -quiet $finish]]} {
    lappend options -to [get_cells $finish]
  } elseif {[llength [get_pins -quiet $finish]]} {
    lappend options -to [get_pins $finish]
  }
  set ends [expr {[llength $options] == 6 ? [find_timing_paths {*}$options] : {}}]
  if {[llength $ends]} {
    puts [format "Check path: %s %.3f %s\t%s" $side [get_property [lindex $ends 0] slack] $start $finish]
  } else {
    puts "Check path: $side none $start\t$finish"
  }
}

# Unclocked register pins and unconstrained endpoints
# check_setup's report is read here and given back as counts; a line of it that is neither count
# nor pin goes out as it is, and the check fails on it.
with_output_to_variable setup_report { check_setup -verbose -no_clock -unconstrained_endpoints }
set listed [dict create unclocked {} unconstrained {}]
set stated [dict create unclocked 0 unconstrained 0]
set kind ""
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set kind unclocked
    dict set stated $kind $count
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set kind unconstrained
    dict set stated $kind $count
  } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $kind $name
  } else {
    puts "Check setup other: $line"
  }
}
foreach kind {unclocked unconstrained} {
  set names [lsort [dict get $listed $kind]]
  if {[dict get $stated $kind] != [llength $names]} {
    puts "Check setup other: [dict get $stated $kind] $kind stated, [llength $names] listed"
  }
  puts "Check $kind: [llength $names] [expr {[llength $names] ? [lindex $names 0] : "-"}]"
}

# Clock arrival at the registers, as the header of the SDC states it
# For each register's active edge, early and late arrival from the clock edge; macros and clock
# gates are no sinks of the tree, and the clk_csr registers take clk_csr alone. The mean is taken
# of the midpoints, and the window of the header (every register whose midpoint lies within the
# stated distance of the mean) gives the least early and the most late arrival. Sign-off's own
# reference register of each clock is measured alike.
set window [lindex [concat [requests_of window] 0.5] 0]
set references [dict create]
foreach request [requests_of reference] {
  dict set references [lindex $request 0] [lindex $request 1]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set unreached {}
  set reference_arrival {}
  set reference_pin [expr {[dict exists $references $name] ? [dict get $references $name] : ""}]
  foreach edge {rise fall} edge_time [lmap time [$clock waveform] { sta::time_sta_ui $time }] {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $::env(CHECK_MACROS)} continue
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
      # A register that the clock reaches in no path has no arrival; the check counts it.
      if {[catch {list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]} times]
          || abs([lindex $times 0]) > 1e20 || abs([lindex $times 1]) > 1e20} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set pair [list [expr {[lindex $times 0] - $edge_time}] [expr {[lindex $times 1] - $edge_time}]]
      lappend arrivals $pair
      if {[get_full_name $pin] eq $reference_pin} {
        set reference_arrival $pair
      }
    }
  }
  set count [llength $arrivals]
  set middles [lmap pair $arrivals { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
  set mean [expr {$count ? [tcl::mathop::+ 0.0 {*}$middles] / $count : 0.0}]
  puts [format "Check arrival: %s %.3f %d" $name $mean $count]
  if {[llength $unreached]} {
    puts "Check unreached: $name [llength $unreached] [lindex [lsort $unreached] 0]"
  }
  set near [lmap pair $arrivals {
    expr {abs(([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $mean) <= $window ? $pair : [continue]}
  }]
  if {[llength $near]} {
    set earlies [lsort -real [lmap pair $near { lindex $pair 0 }]]
    set lates [lsort -real [lmap pair $near { lindex $pair 1 }]]
    set middle [expr {[llength $near] / 2}]
    puts [format "Check window: %s %.3f %.3f %.3f %.3f %.3f %.3f %d" $name [lindex $earlies 0] [lindex $earlies end] \
      [lindex $earlies $middle] [lindex $lates 0] [lindex $lates end] [lindex $lates $middle] [llength $near]]
  }
  if {$reference_pin ne ""} {
    if {[llength $reference_arrival]} {
      puts [format "Check reference: %s %.3f %.3f\t%s" $name {*}$reference_arrival $reference_pin]
    } else {
      puts "Check reference: $name none\t$reference_pin"
    }
  }
  if {[$clock is_generated]} {
    set pins [$clock sources]
    if {[llength $pins] != 1} {
      puts "Check setup other: generated clock $name has [llength $pins] source pins"
    } else {
      puts [format "Check source: %s %.3f %.3f" $name [get_property [lindex $pins 0] arrival_min_rise] \
        [get_property [lindex $pins 0] arrival_max_rise]]
    }
  }
}

# Pins that a held port reaches
# Through buffers and inverters to the first other cell, with the parity of the inverters on the
# way and whether that cell drives a clock (a clock gate); the check holds the hand-off's pin
# constants to these.
proc case_leaves {net parity} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [$pin instance]
    set lib_cell [get_lib_cells -of_objects $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set next [expr {[get_property $lib_cell is_inverter] ? 1 - $parity : $parity}]
      foreach output $outputs {
        set output_net [get_nets -quiet -of_objects $output]
        if {[llength $output_net]} {
          lappend found {*}[case_leaves $output_net $next]
        }
      }
    } else {
      set gate [expr {1 in [lmap output $outputs { sta::is_clock $output }]}]
      lappend found [list [get_full_name $pin] $parity $gate]
    }
  }
  return $found
}
foreach request [requests_of held] {
  set port_name [lindex $request 0]
  # A port's net carries its name in a flat netlist.
  set net [expr {[llength [get_ports -quiet $port_name]] ? [get_nets -quiet $port_name] : {}}]
  if {![llength $net]} {
    puts "Check leaf: $port_name none"
    continue
  }
  foreach leaf [case_leaves $net 0] {
    lassign $leaf pin parity gate
    puts "Check leaf: $port_name $parity $gate\t$pin"
  }
}
puts "Check done"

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

# Mean clock arrival at the registers, as the header of the SDC states it
# The midpoint of early and late arrival of each register's active edge; macros and clock gates
# are no sinks of the tree, and the clk_csr registers take clk_csr alone. A generated clock's
# source latency is taken at its source pins alike.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sum 0.0
  set count 0
  set unreached {}
  foreach edge {rise fall} edge_time [lmap time [$clock waveform] { sta::time_sta_ui $time }] {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      if {$name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $::env(CHECK_MACROS)} continue
      if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
      # A register that the clock reaches in no path has no arrival; the check counts it.
      if {[catch {expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}} mid]
          || abs($mid) > 1e20} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set sum [expr {$sum + $mid - $edge_time}]
      incr count
    }
  }
  puts [format "Check arrival: %s %.3f %d" $name [expr {$count ? $sum / $count : 0.0}] $count]
  if {[llength $unreached]} {
    puts "Check unreached: $name [llength $unreached] [lindex [lsort $unreached] 0]"
  }
  if {[$clock is_generated]} {
    set pins [$clock sources]
    set latency 0.0
    foreach pin $pins {
      set latency [expr {$latency + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    puts [format "Check source: %s %.3f" $name [expr {$latency / [llength $pins]}]]
  }
}

# Slack here of the paths that sign-off found worst
if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS) ne ""} {
  set channel [open $::env(CHECK_PATHS)]
  set requests [split [string trim [read $channel]] "\n"]
  close $channel
  foreach request $requests {
    lassign [split $request "\t"] side start finish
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
}
puts "Check done"

# Cells to their higher-Vt twins where setup and hold allow, in both modes at both corners
set stage_input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "$::env(FLOW_DIR)/final.odb"}]
set stage_output [expr {[info exists ::env(VT_OUTPUT)] ? $::env(VT_OUTPUT) : "$::env(FLOW_DIR)/12_vt_recovery"}]

# Libraries of every flavour at each corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners [string tolower $::env(CORNERS)]
set read_files {}
foreach corner $corners {
  set tag [string toupper $corner]
  set corner_files($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend corner_files($corner) $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The memories have one typical view, which serves every corner.
  foreach macro $::env(MACRO_NAMES) {
    lappend corner_files($corner) $lib_dir/$macro.lib
  }
  foreach file $corner_files($corner) {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
}

read_db $stage_input
source $::env(FLOW_SCRIPTS)/wires.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Parasitics
# A routed database is timed on the SPEF that was extracted beside it. Extraction here would drop
# the router's patches from the database that this stage writes.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $stage_input].spef
if {$routed && ![file exists $spef]} {
  error "vt recovery: $stage_input is routed and has no $spef"
}
proc load_parasitics {} {
  if {$::routed} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics

# Both modes at both corners
# The clock tree counts as built once the clock port drives a buffer or inverter.
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
set sdc(func) $::env(FUNC_SDC)
set sdc(shift) $::env(SHIFT_SDC)
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_files($corner)
    lappend scenes ${mode}_$corner
  }
  with_output_to_variable messages { read_sdc -mode $mode $sdc($mode) }
  puts -nonewline $messages
  if {[regexp {not found|does nothing|keeps nothing|matches nothing} $messages]} {
    error "vt recovery: a line of $sdc($mode) names nothing"
  }
}
# A load read after the parasitics is timed wrongly until they are read again.
load_parasitics
puts "Vt recovery: $stage_input, [expr {$routed ? "extracted wires from $spef" : "placement estimates"}], clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# Margins
# While cells are swapped, the margins are taken off every path of both modes: the uncertainties
# grow by them and each set_max_delay shrinks by the setup margin. Each scene's worst and total
# negative slack then count against the margins.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
foreach mode {func shift} {
  set margin_lines($mode) {}
  set channel [open $sdc($mode)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_clock_uncertainty -(setup|hold) ([0-9.]+) (.*)$} $line -> side value rest]} {
      lappend margin_lines($mode) [list "set_clock_uncertainty -$side" $value $side 1 $rest]
    } elseif {[regexp {^\s*set_max_delay ([0-9.]+) (.*)$} $line -> value rest]} {
      lappend margin_lines($mode) [list set_max_delay $value setup -1 $rest]
    }
  }
  close $channel
  if {[lsearch -index 0 $margin_lines($mode) "set_clock_uncertainty -setup"] < 0 || [lsearch -index 0 $margin_lines($mode) "set_clock_uncertainty -hold"] < 0} {
    error "vt recovery: $sdc($mode) sets no setup or no hold uncertainty"
  }
}
proc set_margins {setup hold} {
  foreach mode {func shift} {
    set_mode $mode
    foreach line $::margin_lines($mode) {
      lassign $line command value side sign rest
      set margin [expr {$side eq "setup" ? $setup : $hold}]
      uplevel #0 "$command [expr {$value + $sign * $margin}] $rest"
    }
  }
  set_mode func
}

proc slack_state {} {
  set state {}
  foreach scene $::scenes {
    lappend state [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]
  }
  return $state
}

proc limit_state {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc report_scenes {label} {
  set_margins 0 0
  sta::delays_invalid
  foreach scene $::scenes {
    puts [format "Vt recovery: %-6s %-8s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  lassign [limit_state] slew capacitance fanout
  puts "Vt recovery: $label limits: $slew slew, $capacitance capacitance and $fanout fanout violations"
  set_margins $::setup_margin $::hold_margin
}

# Vt mix of the cells that count, as the project's Vt check counts them
proc vt_mix {label} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "Vt recovery: %-6s mix of %d cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $label $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

report_scenes before
vt_mix before
set_margins $setup_margin $hold_margin
set start_state [slack_state]
set start_limits [limit_state]
# The floors lie 0.1 ps below the start, so that rounding between incremental and fresh timing
# refuses no swap.
set tolerance 0.1
set floors [lmap value $start_state { expr {min($value, 0.0) - $tolerance} }]

proc state_holds {state} {
  foreach value $state floor $::floors {
    if {$value < $floor} {
      return 0
    }
  }
  return 1
}

proc limits_hold {limits} {
  foreach value $limits start $::start_limits {
    if {$value > $start} {
      return 0
    }
  }
  return 1
}

# Twins
# ASAP7's flavours share their layouts, so a twin must match the cell's size, site and pin shapes
# in the LEF. A pair that does not is left alone and reported.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins]
}

set mismatched {}
proc twin_of {master from to} {
  set name [$master getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_$to" twin_name]} {
    return NULL
  }
  set key $name,$to
  if {![info exists ::twins($key)]} {
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} {
      set ::twins($key) NULL
    } elseif {[footprint $master] ne [footprint $twin]} {
      lappend ::mismatched "$name $twin_name"
      set ::twins($key) NULL
    } else {
      set ::twins($key) $twin
    }
  }
  return $::twins($key)
}

# Clock cells
# Cells on a clock in either mode stay as built, registers and latches included. A register's clock
# pin loads the tree, and a new load moves the clock arrivals. The port budgets count from the
# register nearest the mean arrival, which a fresh session would choose again, so the ports' slack
# would move where this session cannot see it. Only the flavours that can move are looked at.
set clock_cells [dict create]
foreach mode {func shift} {
  set_mode $mode
  foreach inst [$block getInsts] {
    if {![regexp {_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [lindex [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"] 0]
      if {$pin ne "" && [sta::is_clock $pin]} {
        dict set clock_cells [$inst getName] 1
        break
      }
    }
  }
}
set_mode func

proc output_slack {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    lappend slacks [expr {$value eq "Inf" ? 1e30 : $value}]
  }
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e30}
}

# Swaps
# Candidates go from the most slack down. Under the margins, a swap stays only if every scene's
# worst and total negative slack, setup and hold, stays at zero or above, or where it started below
# zero, no lower than at the start. Every batch is then timed afresh with the slew, capacitance and
# fanout limits. A batch that fails is undone and tried again one cell at a time with the limits
# checked after each swap, and undone for good if it still fails.
set batch_size 250
set swaps {}
set tried 0
set skipped_clock 0
set failed_batches 0

proc try_swap {inst twin check_limits} {
  set original [$inst getMaster]
  $inst swapMaster $twin
  if {[state_holds [slack_state]] && (!$check_limits || [limits_hold [limit_state]])} {
    return 1
  }
  $inst swapMaster $original
  return 0
}

proc verify_batch {batch} {
  if {![llength $batch]} {
    return
  }
  sta::delays_invalid
  if {[state_holds [slack_state]] && [limits_hold [limit_state]]} {
    lappend ::swaps {*}$batch
    return
  }
  incr ::failed_batches
  foreach entry [lreverse $batch] {
    lassign $entry inst from to
    $inst swapMaster $from
  }
  set kept {}
  foreach entry $batch {
    lassign $entry inst from to
    if {[try_swap $inst $to 1]} {
      lappend kept $entry
    }
  }
  sta::delays_invalid
  if {[state_holds [slack_state]] && [limits_hold [limit_state]]} {
    lappend ::swaps {*}$kept
    return
  }
  foreach entry [lreverse $kept] {
    lassign $entry inst from to
    $inst swapMaster $from
  }
  puts "Vt recovery: a batch of [llength $batch] swaps failed when timed afresh and was undone"
}

foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$inst isDoNotTouch]} continue
    set twin [twin_of $master $from $to]
    if {$twin eq "NULL"} continue
    if {[dict exists $clock_cells [$inst getName]]} {
      incr skipped_clock
      continue
    }
    lappend candidates [list [output_slack $inst] $inst $twin]
  }

  set batch {}
  set before [llength $swaps]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst twin
    # A cell with less than 1 ps left cannot take its twin's longer delay, so it is not tried.
    if {[output_slack $inst] < 1.0} continue
    incr tried
    set original [$inst getMaster]
    if {[try_swap $inst $twin 0]} {
      lappend batch [list $inst $original $twin]
    }
    if {[llength $batch] >= $batch_size} {
      verify_batch $batch
      set batch {}
    }
  }
  verify_batch $batch
  puts "Vt recovery: $from to $to, [llength $candidates] candidates, [expr {[llength $swaps] - $before}] swapped"
}
puts "Vt recovery: $tried swaps tried, [llength $swaps] kept, $skipped_clock clock cells left out, $failed_batches batches timed afresh failed"
set pairs [llength [lsearch -all -not -exact [lmap {key twin} [array get twins] { set twin }] NULL]]
puts "Vt recovery: $pairs twin pairs with matching footprints, [llength $mismatched] that differ"
foreach pair $mismatched {
  puts "Vt recovery: footprints differ, not swapped: $pair"
}

# Figures after
report_scenes after
vt_mix after
set_margins 0 0

# Swapped cells
set listing [open ${stage_output}_swaps.txt w]
foreach entry $swaps {
  lassign $entry inst from to
  puts $listing "[$inst getName] [$from getName] [$to getName]"
}
close $listing

# Timing report
set timing ${stage_output}_timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} -digits 1 >> $timing

# Views
# The twins keep every footprint and pin, so the wires stand as routed and only the GDS is made
# again, from the new DEF.
write_db ${stage_output}.odb
write_def ${stage_output}.def
write_verilog -remove_cells $::env(FILL_CELLS) ${stage_output}.v

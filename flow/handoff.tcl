# Hand-off views of the routed block, one corner a session, then the block's own files
set step $::env(HANDOFF_STEP)
set top $::env(DESIGN_TOP)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir $work_dir

if {$step in {ss tt ff}} {
  # Libraries of this corner alone
  # With several corners loaded, the fast view would get the slow clock-to-output.
  set tag [string toupper $step]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The memories have one typical view, which serves every corner, so their arcs in the model
  # are estimates.
  foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(HANDOFF_DB)

  # Parasitics
  # The kit has one set of extraction rules, so the three files hold the same wires.
  set spef $out_dir/${top}_$step.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  # Constraints without the input drivers
  # write_timing_model would count the driving cell into every arc, clock port included, so the
  # model is written from a copy of the functional constraints without set_driving_cell.
  set channel [open $::env(FUNC_SDC)]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
  close $channel
  set sdc $work_dir/func_without_drivers.sdc
  set channel [open $sdc w]
  puts $channel [join $lines "\n"]
  close $channel
  set ::clock_tree_built 1
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp {not found|does nothing|keeps nothing|matches nothing} $messages]} {
    error "handoff: a line of $sdc names nothing"
  }
  # A load read after the parasitics is timed wrongly until they are read again.
  read_spef $spef
  puts [format "Handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $tag [worst_slack -max] [worst_slack -min]]

  # Timing model
  write_timing_model -library_name ${top}_$step -cell_name $top $out_dir/${top}_$step.lib
} elseif {$step eq "block"} {
  read_db $::env(HANDOFF_DB)

  # Abstract and netlist
  # The netlist leaves out the filler cells, which have no function.
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/$top.v

  # Constraints and layout
  file copy -force $::env(FUNC_SDC) $out_dir/func.sdc
  file copy -force $::env(SHIFT_SDC) $out_dir/shift.sdc
  file copy -force $::env(HANDOFF_GDS) $out_dir/$top.gds

  # Every view present and not empty
  set views [list $top.gds $top.lef $top.v func.sdc shift.sdc leakage.txt]
  foreach corner {ss tt ff} {
    lappend views ${top}_$corner.lib ${top}_$corner.spef
  }
  set missing {}
  puts "Handoff: $out_dir from $::env(HANDOFF_DB)"
  foreach view $views {
    set path $out_dir/$view
    set size [expr {[file exists $path] ? [file size $path] : 0}]
    puts [format "  %-24s %12d bytes" $view $size]
    if {$size == 0} {
      lappend missing $view
    }
  }
  if {[llength $missing]} {
    error "handoff: missing or empty: [join $missing {, }]"
  }
  puts "Handoff: [llength $views] views written"
} else {
  error "handoff: unknown step $step"
}

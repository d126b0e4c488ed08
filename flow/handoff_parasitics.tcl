# Hand-off parasitics: the routed DEF extracted as the sign-off extracts it
# The layout tool's own extraction gave 8.5% more capacitance than the sign-off's on the same
# wires (162.2 pF against 149.4 pF over all nets, on run 010's database), so a chip team's timer found
# setup at SS 3.2 ps below the signed-off figure. This session runs the open timer's extractor
# instead, on the DEF with the kit's LEFs, the kit's extraction rules and the cut resistances of
# the platform's RC settings, which is what the sign-off's extraction takes; its SPEF is then the
# sign-off's, line for line below the header (check_handoff_sdc.py holds it to that).
#
# The kit has one set of extraction rules, so one extraction serves the three corners.
#
# The sign-off reads the DEF, writes a database and extracts from that database read back, with
# each cut's resistance set from its decimal figure in ohms. The extractor numbers a net's nodes by
# the order of its wire in the database and merges segments by resistance, so a net's node numbers
# can differ between the DEF as read and the database read back, and between 8.20E-03 kohm times
# 1000 and 8.2 ohm. Where HANDOFF_PARASITICS_STEP is set, this script runs in two sessions as the
# sign-off does: "db" writes the database, and "extract" reads it back, sets the cuts as the
# sign-off does and extracts. Unset, one session reads the DEF and extracts, as for the released
# designs, whose release runs found their SPEF equal to the sign-off's.
set top $::env(DESIGN_TOP)
set name $::env(HANDOFF_NAME)
set out_dir $::env(HANDOFF_DIR)
set step [expr {[info exists ::env(HANDOFF_PARASITICS_STEP)] ? $::env(HANDOFF_PARASITICS_STEP) : "all"}]
if {$step ni {all db extract}} {
  error "handoff parasitics: HANDOFF_PARASITICS_STEP is db or extract, not $step"
}
set database $::env(HANDOFF_WORK)/parasitics.odb
if {$step eq "extract"} {
  read_db $database
} else {
  set lef_dir $::env(PLATFORM_DIR)/lef
  foreach lef [concat [list $lef_dir/asap7_tech_1x_201209.lef] [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] \
      [lmap macro $::env(MACRO_NAMES) { string cat $lef_dir/$macro.lef }]] {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}
if {[[ord::get_db_block] getName] ne $top} {
  error "handoff parasitics: the layout holds [[ord::get_db_block] getName], not $top"
}
if {$step eq "db"} {
  write_db $database
  puts "Handoff parasitics: database $database"
  exit
}

# Cut resistances
# The technology LEF gives the cuts none. The platform's RC settings give each cut layer's in
# kilohms (set_layer_rc -via NAME -resistance R), which the extractor takes from the technology
# layer in ohms. A cut layer that the settings leave out (V9, between M9 and the pad layer)
# carries no signal net.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $channel]
close $channel
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $settings] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "handoff parasitics: the RC settings name cut layer $layer, which the technology lacks"
  }
  set ohms [expr {$kilohms * 1000.0}]
  if {$step ne "all"} {
    # The sign-off sets each cut's resistance from its decimal figure in ohms: 8.2 ohm is not
    # the double that 8.20E-03 times 1000 gives, and the extractor merges segments by resistance.
    set ohms [expr {double([format %.6g $ohms])}]
  }
  $tech_layer setResistance $ohms
  puts [format "Handoff parasitics: %s %.1f ohm a cut" $layer $ohms]
  incr cuts
}
if {$cuts == 0} {
  error "handoff parasitics: no cut resistance in the platform's RC settings"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set raw $::env(HANDOFF_WORK)/${top}.spef
write_spef $raw

# One copy a corner, with the date taken out of the header so that the same layout gives the
# same bytes.
set channel [open $raw]
set text [read $channel]
close $channel
if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
  error "handoff parasitics: $raw has no *DATE line"
}
# The views name the block HANDOFF_NAME (see flow/handoff.tcl).
if {![regsub -line "^\\*DESIGN \"$top\"\$" $text "*DESIGN \"$name\"" text]} {
  error "handoff parasitics: $raw does not name the design $top"
}
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $out_dir/${name}_$corner.spef
  set channel [open $spef w]
  fconfigure $channel -translation lf
  puts -nonewline $channel $text
  close $channel
  puts "Handoff parasitics: $spef"
}
file delete $raw
if {$step eq "extract"} {
  file delete $database
}

# Hand-off constraints of one mode at one corner, with every port budget resolved to a number
# The project's SDC counts port budgets from the clock arrival at a reference register, through
# sign-off's budget procedures, which a chip team does not have. This script reads that SDC on the
# routed block, measures each reference register's early and late clock arrival and writes the same
# constraints in plain SDC, with numbers for those arrivals.
set top $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set corner [string tolower $::env(HANDOFF_CORNER)]
set tag [string toupper $corner]
set out_dir $::env(HANDOFF_DIR)
set source_sdc $::env([string toupper $mode]_SDC)
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$out_dir/${top}_$corner.spef"}]
set sdc $out_dir/${top}_${mode}_$corner.sdc
file mkdir $out_dir
foreach input [list $::env(HANDOFF_DB) $spef $source_sdc] {
  if {![file exists $input]} {
    error "handoff sdc: no $input"
  }
}

# Libraries of this corner alone
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(HANDOFF_DB)

# Parasitics of the hand-off, then the project's constraints behind the tree
read_spef $spef
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $source_sdc }
puts -nonewline $messages
if {[regexp {not found|does nothing|keeps nothing|matches nothing} $messages]} {
  error "handoff sdc: a line of $source_sdc names nothing"
}
# A load read after the parasitics is timed wrongly until they are read again.
read_spef $spef

# Clock arrival at the registers
# As the constraints mean it: for each register clock pin, the arrival of its active edge, early,
# late and midway between them, from the clock edge. Macros and clock gates are no sinks of the tree.
proc register_arrivals {clock_name} {
  set clock [get_clocks $clock_name]
  set edge_times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set arrivals {}
  foreach edge {rise fall} edge_time $edge_times {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      # all_registers follows the clock through the clk_csr gate, whose registers take clk_csr alone.
      if {$clock_name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} continue
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
      # A register that the clock reaches in no path has no arrival, as for sign-off's budget procedures.
      if {[catch {list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]} times]
          || abs([lindex $times 0]) > 1e20 || abs([lindex $times 1]) > 1e20} continue
      lassign $times early late
      lappend arrivals [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  if {![llength $arrivals]} {
    error "handoff sdc: clock $clock_name reaches no register"
  }
  return $arrivals
}

# Reference arrival of each clock
# Sign-off's at_mean_arrival counts a clock's budgets from one register's clock pin, the one whose
# arrival midway between early and late lies nearest the mean of all, and the timer then takes that
# pin's late arrival for a -max delay and its early arrival for a -min delay. Which register that
# is turns on hundredths of a picosecond between timers, and the spread between early and late
# differs by a few picoseconds among the registers at the mean. So the hand-off takes every register
# within reference_window (0.5 ps) of the mean and counts each budget from the median of their late
# arrivals (-max) or of their early arrivals (-min), which lies nearest, in the worst case, to any
# register that the sign-off may pick. Inputs and outputs count from the same figure, so a path
# from an input to an output keeps its sign-off slack. Counting every budget from the worst arrival
# of the window instead was 4.2 ps pessimistic on such paths, beyond the 2 ps within which the
# hand-off has to agree with the sign-off. The mean has to agree with sign-off's mean_clock_arrival.
set reference_window 0.5
set references [dict create]
set sources [dict create]
set arrival_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_arrivals $name]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]] / $count}]
  set near [lmap pair $arrivals {
    expr {abs(([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $mean) <= $reference_window ? $pair : [continue]}
  }]
  if {![llength $near]} {
    error "handoff sdc: no register of $name lies within $reference_window ps of the mean arrival"
  }
  set earlies [lsort -real [lmap pair $near { lindex $pair 0 }]]
  set lates [lsort -real [lmap pair $near { lindex $pair 1 }]]
  set middle [expr {[llength $near] / 2}]
  set extents [dict create early_least [lindex $earlies 0] early_median [lindex $earlies $middle] \
    early_most [lindex $earlies end] late_least [lindex $lates 0] late_median [lindex $lates $middle] \
    late_most [lindex $lates end]]
  lappend arrival_lines [format "#   %-8s early %.1f to %.1f ps (median %.1f), late %.1f to %.1f ps (median %.1f) over %d registers within %.1f ps of the mean %.1f ps (%d registers)" \
    $name [dict get $extents early_least] [dict get $extents early_most] [dict get $extents early_median] \
    [dict get $extents late_least] [dict get $extents late_most] [dict get $extents late_median] \
    [llength $near] $reference_window $mean $count]

  # Source latency of a generated clock
  # The timer starts a generated clock at its source pin, with the delay from the master clock to
  # that pin, and adds it to port delays too. A budget on the clock therefore carries the reference
  # arrival less that delay, early from early and late from late.
  set source_early 0.0
  set source_late 0.0
  if {[$clock is_generated]} {
    set pins [$clock sources]
    if {[llength $pins] != 1} {
      error "handoff sdc: generated clock $name has [llength $pins] source pins"
    }
    set source_early [get_property [lindex $pins 0] arrival_min_rise]
    set source_late [get_property [lindex $pins 0] arrival_max_rise]
    lappend arrival_lines [format "#   %-8s source latency early %.1f ps, late %.1f ps at %s, which the timer adds itself" \
      "" $source_early $source_late [get_full_name [lindex $pins 0]]]
  }
  dict set sources $name [$clock is_generated]
  set figures [dict create]
  foreach key {early_median late_median} {
    set source [expr {[string match early* $key] ? $source_early : $source_late}]
    dict set figures $key [format %.1f [expr {[dict get $extents $key] - $source}]]
  }
  dict set references $name $figures

  # Sign-off's own mean_clock_arrival, where the session has it, has to agree.
  set helper [expr {[info commands ::mean_clock_arrival] ne "" ? [::mean_clock_arrival $name] : $mean}]
  puts [format "Handoff SDC: %s %s clock %s early median %.2f ps, late median %.2f ps over %d registers near the mean %.2f ps of %d, sign-off's procedure %.2f ps" \
    $mode $tag $name [dict get $extents early_median] [dict get $extents late_median] [llength $near] $mean $count $helper]
  if {abs($helper - $mean) > 0.5} {
    error "handoff sdc: mean arrival of $name is $mean ps here and $helper ps by sign-off's mean_clock_arrival"
  }
}

# Constants held on a port that reaches a clock gate
# The kit's integrated clock gates have one CLK to GCLK arc with both edges, which holds unless
# a constant decides the condition of the gate's conditional arcs; a constant on the test enable
# or the enable does, and the timer then keeps only the falling arc, so the gate passes no rising
# clock edge and every register behind it is unclocked. Where a port's constant reaches such a
# gate through buffers as a 1, it is written on the other pins that it reaches instead, and the
# gate's pin is timed as a data input from the port, whose budget the project's SDC gives. A 0 on
# the test enable leaves the enable to decide, and the arc stands.
proc case_leaves {net value} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set next [expr {[regexp {^INV} $master] ? 1 - $value : $value}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[case_leaves [$output getNet] $next]
        }
      }
    } else {
      lappend found [list $pin_name $value [string match $::env(CLOCK_GATE_CELLS) $master]]
    }
  }
  return $found
}
proc gated_case {port value} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set leaves [case_leaves [$bterm getNet] $value]
  foreach leaf $leaves {
    if {[lindex $leaf 2] && [lindex $leaf 1] == 1} {
      return $leaves
    }
  }
  return {}
}

# Units of the session, in which the project's SDC is written
set time_unit [dict get {1e-12 ps 1e-09 ns} [format %.0e [sta::unit_scale time]]]
set capacitance_unit [dict get {1e-15 fF 1e-12 pF} [format %.0e [sta::unit_scale capacitance]]]

# Translation
# Each command of the project's SDC runs again in an interpreter of its own, where the SDC commands
# are writers and only the object queries reach the session. Their results are written out by name,
# one command for each port, bus or other object, so the hand-off reads without variables or
# sign-off's procedures. A command with no writer stops the script.
namespace eval ::handoff_sdc {
  variable lines {}
  variable references {}
  variable sources {}
  # Commands that are written out, and those that may be split by object
  variable writers {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout}
  variable split {set_clock_uncertainty set_clock_latency set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_transition set_input_delay set_output_delay set_disable_timing
    set_max_transition set_max_capacitance set_max_fanout}
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
    all_clocks all_registers}
}

proc ::handoff_sdc::is_objects {word} {
  expr {[llength $word] > 0 && [lsearch -not -regexp $word {^_[0-9a-f]+_p_\w+$}] < 0}
}

# Words are returned by if, not expr, which would rewrite a number such as 0.90.
proc ::handoff_sdc::quote {name} {
  if {[regexp {^[A-Za-z0-9_./*-]+$} $name]} {
    return $name
  }
  return "{$name}"
}

# Patterns of a set of objects, one for each whole bus, port or other object
proc ::handoff_sdc::patterns {objects} {
  set kind [sta::object_type [lindex $objects 0]]
  set names [lmap object $objects {
    if {[sta::object_type $object] ne $kind} {
      error "handoff sdc: a list mixes [sta::object_type $object] and $kind objects"
    }
    if {$kind eq "LibertyCell"} {
      string cat [get_name [$object liberty_library]] / [get_name $object]
    } else {
      get_full_name $object
    }
  }]
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells} $kind]
  if {$kind ne "Port"} {
    return [list $query [lsort -unique $names]]
  }
  set buses [dict create]
  set found {}
  foreach name [lsort -dictionary -unique $names] {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend found $name
    }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend found "$base\[*\]"
    } else {
      lappend found {*}$bits
    }
  }
  return [list $query [lsort -dictionary $found]]
}

proc ::handoff_sdc::query {objects} {
  lassign [patterns $objects] query names
  if {[llength $names] == 1} {
    return "\[$query [quote [lindex $names 0]]\]"
  }
  return "\[$query {[join $names]}\]"
}

# at_mean_arrival's words become the clock and a mark that the writer resolves
proc ::handoff_sdc::at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival_of $clock]
}

proc ::handoff_sdc::source {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {proc at_mean_arrival\M} $text]} {
    error "handoff sdc: $path is sourced, and only sign-off's budget procedures can be left out"
  }
}

proc ::handoff_sdc::write {command args} {
  variable lines
  variable references
  variable sources
  variable split
  set words {}
  set targets {}
  set arrival_clock ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq ""} {
      error "handoff sdc: $command has an empty argument"
    }
    if {$word eq "-mean_arrival_of"} {
      set arrival_clock [lindex $args [incr index]]
    } elseif {$word eq "-reference_pin"} {
      error "handoff sdc: $command has a reference pin, which a number can't stand for"
    } elseif {[is_objects $word]} {
      if {$index == [llength $args] - 1 && $command in $split} {
        lassign [patterns $word] query names
        set targets [lmap name $names { string cat "\[$query " [quote $name] "\]" }]
        lappend words @targets
      } else {
        lappend words [query $word]
      }
    } else {
      lappend words [quote $word]
    }
  }

  # Budget from the reference arrival
  # An input is launched the budget after the clock reaches the reference register, so that
  # arrival is added: the median late one to a -max delay and the median early one to a -min delay.
  # An output is captured outside when the clock reaches the register, so the budget counts back
  # from the same figures, which are taken off.
  if {$arrival_clock ne ""} {
    if {$command ni {set_input_delay set_output_delay}} {
      error "handoff sdc: the reference clock arrival is used by $command"
    }
    set side [lsearch -inline -regexp $words {^-(max|min)$}]
    if {$side eq ""} {
      error "handoff sdc: $command has neither -max nor -min, whose reference arrivals differ"
    }
    set at [lsearch -regexp $words {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
    set budget [lindex $words $at]
    set input [expr {$command eq "set_input_delay"}]
    set kind [expr {$side eq "-max" ? "late" : "early"}]
    set figure [dict get $references $arrival_clock ${kind}_median]
    set kind "median $kind"
    set sign [expr {$input ? "+" : "-"}]
    set delay [format %.1f [expr "$budget $sign $figure"]]
    set words [lreplace $words $at $at $delay]
    set less [expr {[dict get $sources $arrival_clock] ? " less source latency" : ""}]
    lappend lines "# $side budget $budget $sign $kind arrival of $arrival_clock$less $figure = $delay"
  }

  # A constant that reaches a clock gate is held on the pins ahead of it instead
  if {$command eq "set_case_analysis" && [llength $targets]} {
    set value [lindex $words 0]
    set kept {}
    foreach object [lindex $args end] {
      if {[sta::object_type $object] ne "Port"} {
        lappend kept $object
        continue
      }
      set leaves [::gated_case [get_full_name $object] $value]
      if {![llength $leaves]} {
        lappend kept $object
        continue
      }
      set gates {}
      foreach leaf $leaves {
        if {[lindex $leaf 2]} {
          lappend gates [lindex $leaf 0]
        }
      }
      lappend lines "# Held on the pins ahead of the clock gate: [get_full_name $object] reaches [join $gates {, }],\
 whose arc passes no rising clock edge once a constant holds it, so that pin is timed from the port."
      foreach leaf $leaves {
        lassign $leaf pin pin_value gate
        if {!$gate} {
          lappend lines "set_case_analysis $pin_value \[get_pins [quote $pin]\]"
        }
      }
    }
    if {![llength $kept]} {
      return
    }
    lassign [patterns $kept] query names
    set targets [lmap name $names { string cat "\[$query " [quote $name] "\]" }]
  }

  if {[llength $targets]} {
    set at_targets [lsearch -exact $words @targets]
    foreach target $targets {
      lappend lines [join [linsert [lreplace $words $at_targets $at_targets $target] 0 $command]]
    }
  } else {
    lappend lines [join [linsert $words 0 $command]]
  }

  # The tree is built, so the clock is propagated.
  if {$command in {create_clock create_generated_clock}} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    lappend lines "set_propagated_clock \[get_clocks [quote $name]\]"
  }
}

proc ::handoff_sdc::translate {path} {
  variable lines
  variable writers
  variable queries
  set sdc_interp [interp create -safe]
  foreach command $writers {
    interp alias $sdc_interp $command {} ::handoff_sdc::write $command
  }
  foreach command $queries {
    interp alias $sdc_interp $command {} $command
  }
  interp alias $sdc_interp at_mean_arrival {} ::handoff_sdc::at_mean_arrival
  interp alias $sdc_interp source {} ::handoff_sdc::source

  set channel [open $path]
  set text [read $channel]
  close $channel
  set chunk ""
  set line_number 0
  foreach line [split $text "\n"] {
    incr line_number
    append chunk $line "\n"
    if {![info complete $chunk]} continue
    set body [string trim $chunk]
    set chunk ""
    if {$body eq "" || [string index $body 0] eq "#"} {
      lappend lines $body
    } elseif {[catch {interp eval $sdc_interp $body} message]} {
      error "handoff sdc: $path line $line_number: $message"
    }
  }
  interp delete $sdc_interp
  if {[string trim $chunk] ne ""} {
    error "handoff sdc: $path ends inside a command"
  }
}

set ::handoff_sdc::references $references
set ::handoff_sdc::sources $sources
::handoff_sdc::translate $source_sdc

# Header, then the translated constraints
# The first line of the project's SDC names the mode and units and is replaced by the header.
set body $::handoff_sdc::lines
if {[string match "#*" [lindex $body 0]]} {
  set body [lrange $body 1 end]
}
while {[llength $body] && [lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}
set header [list \
  "# Generated by flow/handoff_sdc.tcl from $source_sdc: $mode mode of $top at $tag, in $time_unit and $capacitance_unit" \
  "# Database [file tail $::env(HANDOFF_DB)], parasitics [file tail $spef]" \
  "# Port budgets count from the clock arrival at a reference register, the one nearest the mean arrival" \
  "# of its clock, as the project's SDC counts them; here from the median arrival of the registers near" \
  "# the mean. Measured on the routed block at $tag, from the clock edge:" \
  {*}$arrival_lines \
  "# An input delay is its budget plus the median late (-max) or early arrival (-min), an output delay its" \
  "# budget less the same figure, each less the source latency of a generated clock, as the comment above" \
  "# each delay shows." \
  "set_units -time $time_unit -capacitance $capacitance_unit"]
set channel [open $sdc w]
fconfigure $channel -translation lf
puts $channel [join [concat $header $body] "\n"]
close $channel
puts "Handoff SDC: $sdc from $source_sdc, [llength $::handoff_sdc::lines] lines"

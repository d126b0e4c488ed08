# Hand-off constraints of one mode at one corner, with every port budget resolved to a number
# The project's SDC counts port budgets from the mean clock arrival at the registers, through
# sign-off's budget procedures, which a chip team does not have. This script reads that SDC on the routed block, measures
# the mean arrival of each clock and writes the same constraints in plain SDC.
set top $::env(DESIGN_TOP)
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

# Mean clock arrival at the registers
# As the constraints mean it: for each register clock pin, the arrival of its active edge midway
# between early and late, from the clock edge. Macros and clock gates are no sinks of the tree.
proc register_arrival {clock_name} {
  set clock [get_clocks $clock_name]
  set edge_times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set sum 0.0
  set count 0
  foreach edge {rise fall} edge_time $edge_times {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      # all_registers follows the clock through the clk_csr gate, whose registers take clk_csr alone.
      if {$clock_name ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} continue
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
      # A register that the clock reaches in no path has no arrival, as for sign-off's budget procedures.
      if {[catch {expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}} mid]
          || abs($mid) > 1e20} continue
      set sum [expr {$sum + $mid - $edge_time}]
      incr count
    }
  }
  if {$count == 0} {
    error "handoff sdc: clock $clock_name reaches no register"
  }
  return [list [expr {$sum / $count}] $count]
}
set arrivals [dict create]
set sources [dict create]
set arrival_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [register_arrival $name] mean count
  dict set arrivals $name [format %.1f $mean]
  lappend arrival_lines [format "#   %-8s %6.1f ps over %d registers" $name $mean $count]

  # Source latency of a generated clock
  # The timer starts a generated clock at its source pin, with the delay from the master clock to that
  # pin, and applies it to port delays too. A budget on the clock therefore carries the mean less that
  # delay, taken midway between early and late like the mean.
  if {[$clock is_generated]} {
    set pins [$clock sources]
    set latency [expr {([tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_min_rise }]] + \
      [tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]) / (2.0 * [llength $pins])}]
    dict set sources $name [format %.1f $latency]
    lappend arrival_lines [format "#   %-8s %6.1f ps of it is the source latency at %s, which the timer adds itself" \
      "" $latency [join [lmap pin $pins { get_full_name $pin }] ", "]]
  }

  # Sign-off's own mean_clock_arrival, where the session has it, has to agree.
  set reference [expr {[info commands ::mean_clock_arrival] ne "" ? [::mean_clock_arrival $name] : $mean}]
  puts [format "Handoff SDC: %s %s mean arrival of %s %.2f ps over %d registers, sign-off's procedure %.2f ps%s" $mode $tag \
    $name $mean $count $reference [expr {[dict exists $sources $name] ? ", source latency [dict get $sources $name] ps" : ""}]]
  if {abs($reference - $mean) > 0.5} {
    error "handoff sdc: mean arrival of $name is $mean ps here and $reference ps by sign-off's mean_clock_arrival"
  }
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
  variable arrivals {}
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
  variable arrivals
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

  # Budget from the mean arrival
  # An input is launched the budget after the clock reaches the registers, so the mean is added. An
  # output is captured outside when the clock reaches the registers, so the budget counts back from
  # the mean, and the mean is taken off.
  if {$arrival_clock ne ""} {
    if {$command ni {set_input_delay set_output_delay}} {
      error "handoff sdc: the mean clock arrival is used by $command"
    }
    set at [lsearch -regexp $words {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
    set budget [lindex $words $at]
    set mean [dict get $arrivals $arrival_clock]
    set offset "mean arrival of $arrival_clock $mean"
    set shift $mean
    if {[dict exists $sources $arrival_clock]} {
      set latency [dict get $sources $arrival_clock]
      set offset "($offset - source latency $latency)"
      set shift [expr {$mean - $latency}]
    }
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set delay [format %.1f [expr "$budget $sign $shift"]]
    set words [lreplace $words $at $at $delay]
    set side [lsearch -inline -regexp $words {^-(max|min)$}]
    if {$side eq ""} {
      set side "-max and -min"
    }
    lappend lines "# $side budget $budget $sign $offset = $delay"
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

set ::handoff_sdc::arrivals $arrivals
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
  "# Port budgets count from the mean clock arrival at the registers. Measured on the routed block at $tag:" \
  {*}$arrival_lines \
  "# Each input delay below is its budget plus that figure and each output delay its budget less it, as" \
  "# the comment above it shows." \
  "set_units -time $time_unit -capacitance $capacitance_unit"]
set channel [open $sdc w]
fconfigure $channel -translation lf
puts $channel [join [concat $header $body] "\n"]
close $channel
puts "Handoff SDC: $sdc from $source_sdc, [llength $::handoff_sdc::lines] lines"

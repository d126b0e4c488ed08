# Pins of stepping B0, read from the PINS section of its final DEF, so that revision 4 takes B0's
# place on the chip with no change at the top level
set stage_input $::env(FLOW_DIR)/1_floorplan.odb
source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]

# Signal pins of the source DEF, with its header, into a DEF of their own; the supply pins are
# the power grid's, which a later stage builds.
set source [open $::env(PIN_SOURCE_DEF)]
set header {}
set entries {}
set entry {}
set section header
while {[gets $source line] >= 0} {
  if {$section eq "header"} {
    if {[regexp {^PINS } $line]} {
      set section pins
    } elseif {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) } $line]} {
      lappend header $line
    }
    continue
  }
  if {[regexp {^END PINS} $line]} break
  lappend entry $line
  if {[regexp {;\s*$} $line]} {
    if {![regexp {\+ SPECIAL} [join $entry]]} {
      lappend entries [join $entry "\n"]
    }
    set entry {}
  }
}
close $source
set pins_def $::env(FLOW_DIR)/2_pins_source.def
set channel [open $pins_def w]
puts $channel [join $header "\n"]
puts $channel "PINS [llength $entries] ;"
puts $channel [join $entries "\n"]
puts $channel "END PINS\nEND DESIGN"
close $channel

# Every signal port must take exactly one placed pin from the file.
set signal_ports [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $signal_ports] != [llength $entries]} {
  error "pins: [llength $signal_ports] signal ports, [llength $entries] signal pins in $::env(PIN_SOURCE_DEF)"
}
read_def -incremental $pins_def
foreach name $signal_ports {
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pins: port $name has no placed pin from $::env(PIN_SOURCE_DEF)"
  }
}
puts "Pins: [llength $entries] signal pins read from $::env(PIN_SOURCE_DEF)"

write_db $::env(FLOW_DIR)/2_pins.odb

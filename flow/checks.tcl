# Checks of the placed design: constraints, macros and supplies
set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts -nonewline $setup_report
if {[regexp {unconstrained} $setup_report]} {
  lappend failures "unconstrained endpoints"
}

# Macros inside the core, apart and fixed
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  error "checks: [join $failures {; }]"
}
puts "Checks: constraints, macros and supplies pass"

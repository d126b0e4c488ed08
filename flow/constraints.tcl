# Functional constraints; a line that names nothing stops the stage
with_output_to_variable messages { read_sdc $::env(FUNC_SDC) }
puts -nonewline $messages
if {[regexp {not found|does nothing|keeps nothing|matches nothing} $messages]} {
  error "constraints: a line of $::env(FUNC_SDC) names nothing"
}

# Scan shift mode beside func, at the same corners, so that repair and reports see both
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
}
with_output_to_variable messages { read_sdc -mode shift $::env(SHIFT_SDC) }
puts -nonewline $messages
if {[regexp {not found|does nothing|keeps nothing|matches nothing} $messages]} {
  error "constraints: a line of $::env(SHIFT_SDC) names nothing"
}
set_mode func

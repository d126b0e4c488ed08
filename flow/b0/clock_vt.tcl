# Clock insertion ECO of stepping B0: clock cells on the latest paths to their SLVT twins
# B0's first whole sign-off with its chains ordered by leaf put the latest register of clk at
# 351.4 ps at SS by the project's clock check, over release 1.0.1's 350 ps, on the branch behind
# the RTL's clock gate of u_lanes.u_constants. The SLVT twin of a cell keeps its footprint and pins,
# so the swap leaves every cell in place and every wire as routed. Starting at the cells that drive
# the late clock pins and climbing one level of the tree a round, the stage swaps the buffers and
# clock gates on the paths of the registers later than CLOCK_INSERTION_TARGET, until none is left.
# Where the settings ask for it, the data paths that the swaps leave failing setup take LVT twins
# (below). It fails unless setup and hold stay met in both modes at both corners.
set stage_input $::env(FLOW_DIR)/spare_3_v1.odb
set stage_output $::env(FLOW_DIR)/clock_vt
source $::env(FLOW_SCRIPTS)/open_corners.tcl
set_thread_count $::env(THREADS)

# SLVT views of the cells that may change: their LEF, which the database lacks, and their
# Liberty at each corner, which the shift mode's scenes take too
if {[[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach corner $corners {
  set tag [string toupper $corner]
  foreach library [list $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $library
    lappend corner_libraries($corner) $library
  }
}
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(FLOW_SCRIPTS)/shift_mode.tcl
read_spef [file rootname $stage_input].spef
set db [ord::get_db]
set block [ord::get_db_block]
set slow [lindex $corners 0]
set fast [lindex $corners end]
set target $::env(CLOCK_INSERTION_TARGET)

# Late arrival of the rising edge at each register's clock pin of clk, the latest over the corners
# (the slow one), propagated, with the constraints' derates and on the flow's own extraction. The
# project's clock check takes no derates and the sign-off's extraction: on B0's first layout with
# its chains ordered by leaf this stage read 362.8 ps where that check read 351.4 ps, so
# CLOCK_INSERTION_TARGET stands in this stage's terms.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      lappend arrivals [list $value [get_full_name $pin]]
    }
  }
  lsort -real -decreasing -index 0 $arrivals
}

proc report_tree {label} {
  set arrivals [clock_arrivals]
  set latest [lindex $arrivals 0 0]
  set earliest [lindex $arrivals end 0]
  puts [format "Clock VT: %-6s %d registers of clk at %s, %.1f to %.1f ps, skew %.1f ps (latest %s)" $label \
    [llength $arrivals] $::slow $earliest $latest [expr {$latest - $earliest}] [lindex $arrivals 0 1]]
}

# The cell that drives a pin's net
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# The clock input of a cell of the tree
proc clock_input {cell} {
  set name [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return [get_pins $name/CLK]
  }
  return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}

# SLVT twin with the same footprint, as the Vt recovery takes them
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins]
}
# A cell whose twin's LEF differs in size, site or pin shapes stays as it is, and the next level up
# is taken instead.
proc twin {master} {
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  set twin [$::db findMaster $name]
  if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} {
    dict set ::kept [$master getName] 1
    return NULL
  }
  return $twin
}
set kept [dict create]

# Worst slack of func at each corner, and of both modes together
proc report_slack {label} {
  foreach corner [list $::slow $::fast] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -scene $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -scene $corner] 0] slack]
    puts [format "Clock VT: %-6s func %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "Clock VT: %-6s both modes, both corners: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  list $setup $hold
}

report_tree before
report_slack before

# Rounds: the cells one level up from the last round's, on the paths of the late registers
set swapped {}
set level_pins {}
for {set round 1} {$round <= 12} {incr round} {
  set late [lmap entry [clock_arrivals] { expr {[lindex $entry 0] > $target ? [lindex $entry 1] : [break]} }]
  if {![llength $late]} break
  # Each late register's path climbs one more level a round.
  set cells [dict create]
  foreach name $late {
    set pin [get_pins $name]
    for {set level 0} {$level < $round} {incr level} {
      set cell [driver_cell $pin]
      if {$cell eq ""} break
      if {$level == $round - 1} {
        dict set cells [get_full_name $cell] 1
      }
      set pin [clock_input $cell]
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[string match *_SL [$master getName]] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
    set twin [twin $master]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    lappend swapped [list $name [$master getName] [$twin getName]]
    incr count
  }
  puts [format "Clock VT: round %d, %d registers later than %.1f ps, %d cells swapped" $round [llength $late] $target $count]
  sta::delays_invalid
}
set late [lmap entry [clock_arrivals] { expr {[lindex $entry 0] > $target ? [lindex $entry 1] : [break]} }]
if {[llength $late]} {
  error "clock vt: [llength $late] registers of clk still later than $target ps, such as [lindex $late 0]"
}

# Setup repair on the data paths, where the settings ask for it (CLOCK_VT_SETUP_REPAIR): the swaps
# above make the capture clock of some registers earlier too. Each round, the RVT cells on the
# paths that fail setup take their LVT twins, which keep every footprint and wire, from the
# slowest cell of each path until the path meets setup. Registers and clock cells stay as they
# are, since their clock pins load the tree.
set data_swapped {}
if {[info exists ::env(CLOCK_VT_SETUP_REPAIR)] && $::env(CLOCK_VT_SETUP_REPAIR)} {
  for {set round 1} {$round <= 8} {incr round} {
    set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $failing]} break
    set count 0
    foreach path_end $failing {
      set slack [get_property $path_end slack]
      if {$slack >= 0} continue
      # Cells of the data path with their stage delay, slowest first
      set stages {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          lappend stages [list [expr {$arrival - $previous}] $inst]
        }
        set previous $arrival
      }
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {$slack >= 0} break
        lassign $stage delay inst
        set master [$inst getMaster]
        if {![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} name]} continue
        set inputs [get_pins -quiet "[$inst getName]/*" -filter "direction == input"]
        if {[lsearch [lmap input $inputs {sta::is_clock $input}] 1] >= 0} continue
        set twin [$db findMaster $name]
        if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} continue
        $inst swapMaster $twin
        lappend data_swapped [list [$inst getName] [$master getName] $name]
        incr count
        # An LVT twin is about a fifth faster.
        set slack [expr {$slack + 0.2 * $delay}]
      }
    }
    sta::delays_invalid
    puts [format "Clock VT: setup round %d, %d paths below 0 ps, %d data cells to LVT" $round [llength $failing] $count]
    if {!$count} break
  }
}

report_tree after
lassign [report_slack after] setup hold
if {$setup < 0 || $hold < 0} {
  error "clock vt: setup $setup ps or hold $hold ps below 0"
}

set channel [open ${stage_output}_swapped.txt w]
foreach entry [concat $swapped $data_swapped] {
  puts $channel [join $entry " "]
}
close $channel
puts "Clock VT: [llength $swapped] cells swapped to SLVT, listed in ${stage_output}_swapped.txt;\
 kept for their twins' footprints: [join [lsort [dict keys $kept]] {, }]"
if {[llength $data_swapped]} {
  puts "Clock VT: [llength $data_swapped] data cells swapped to LVT, listed after them"
}
file copy -force [file rootname $stage_input].spef ${stage_output}.spef
write_db ${stage_output}.odb
write_def ${stage_output}.def
write_verilog -remove_cells $::env(FILL_CELLS) ${stage_output}.v

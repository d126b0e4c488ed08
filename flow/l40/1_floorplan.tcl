# Derivative L40: the outline of flow/l40/config.mk, the netlist's utilization of it, and the ten
# macros placed by the data flow
#
# The five score macros sit in the south band under the lane array, lane l over the macro that
# stores it, so the 1,280 read wires run up and not along. The three traceback macros follow at
# the band's east end, next to the walker, the consensus output and its east pins. Score and
# traceback macros pair up in facing pairs from the west (SM0-SM1, SM2-SM3, SM4-TB0, TB1-TB2),
# four channels in all, and a pair with a traceback macro needs a narrower channel for its fewer
# pins. The node and edge tables sit at the north edge, centred TABLE_CENTER_X from the west edge.
source $::env(FLOW_SCRIPTS)/libraries.tcl
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
# The clock tree's SLVT buffers (CLOCK_CELL_VTS)
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Scan-inserted area
# Flops are counted as the scan twins that replace them after the floorplan, with the gates
# at the chain ends and one lockup latch.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set cell_area [expr {$cell_area + $::env(SCAN_CHAINS) * [area_um2 [$db findMaster $::env(SCAN_AND_CELL)]]}]
set cell_area [expr {$cell_area + [area_um2 [$db findMaster $::env(LOCKUP_CELL)]]}]

# Outline
# Fixed at the RTL freeze in whole rows and sites; a netlist that no longer fits fails here
# and never grows the die.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows, %d sites), die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows $sites $die_x1 $die_y1 $utilization]
if {$utilization > $::env(CORE_UTILIZATION_MAX)} {
  error [format "floorplan: the netlist needs %.2f%% of the fixed core, above the %s%% it may fill" \
    $utilization $::env(CORE_UTILIZATION_MAX)]
}

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros by cell
proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
set score [macros_of fakeram7_256x256]
set trace [macros_of fakeram_256x128]
set tables [macros_of fakeram_256x64]
if {[llength $score] != 5 || [llength $trace] != 3 || [llength $tables] != 2} {
  error "floorplan: expected 5 score, 3 traceback and 2 table macros, found [llength $score], [llength $trace], [llength $tables]"
}
foreach inst $tables {
  if {[string match *node* [$inst getName]]} { set node_table $inst }
  if {[string match *edge* [$inst getName]]} { set edge_table $inst }
}

proc width_um {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc height_um {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Channel between a facing pair
# Room for HOLD_BUFFERS_PER_INPUT hold buffers on every input but the clock, at CHANNEL_DENSITY,
# beside the keep-out on both sides, and no less than the pins' tracks need: CHANNEL_MIN_WIDTH
# between two score macros, CHANNEL_MIN_WIDTH_TRACE where a traceback macro faces the channel.
proc channel_um {left right site_width} {
  set minimum $::env(CHANNEL_MIN_WIDTH)
  if {[[$left getMaster] getName] eq "fakeram_256x128" || [[$right getMaster] getName] eq "fakeram_256x128"} {
    set minimum $::env(CHANNEL_MIN_WIDTH_TRACE)
  }
  set inputs 0
  foreach inst [list $left $right] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
        incr inputs
      }
    }
  }
  set buffer [area_um2 [[ord::get_db] findMaster $::env(HOLD_BUFFER)]]
  set room [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer / ([height_um $left] * $::env(CHANNEL_DENSITY))}]
  set width [expr {max($room + 2 * $::env(MACRO_HALO), $minimum)}]
  expr {ceil($width / $site_width) * $site_width}
}

# South band
# Pairs SM0-SM1, SM2-SM3, SM4-TB0 and TB1-TB2 from MACRO_BAND_WEST on. The left macro of a pair is turned
# R180 and the right one mirrored MX, so both pin edges face the channel and read data lies on top,
# next to the lane array.
set band [concat $score $trace]
set x [expr {$core_x0 + $::env(MACRO_BAND_WEST)}]
set channels {}
foreach {left right} $band {
  set channel [channel_um $left $right $site_width]
  place_macro -macro_name [$left getName] -location [list $x $core_y0] -orientation R180
  set channel_x0 [expr {$x + [width_um $left]}]
  set x [expr {$channel_x0 + $channel}]
  place_macro -macro_name [$right getName] -location [list $x $core_y0] -orientation MX
  lappend channels [list $channel_x0 $core_y0 $x [expr {$core_y0 + [height_um $left]}]]
  set x [expr {$x + [width_um $right]}]
  puts [format "Floorplan: %s R180, %s MX, channel %.2f um" [$left getName] [$right getName] $channel]
}
puts [format "Floorplan: band ends %.2f um from the west edge of the core, east column %.2f um" \
  [expr {$x - $core_x0}] [expr {$core_x1 - $x}]]

# North tables
# Node and edge tables face each other at the top edge, centred TABLE_CENTER_X from the core's
# west edge, with read data facing the sequencer and graph update below them.
set channel [channel_um $node_table $edge_table $site_width]
set pair_width [expr {[width_um $node_table] + $channel + [width_um $edge_table]}]
set x [expr {round(($core_x0 + $::env(TABLE_CENTER_X) - $pair_width / 2) / $site_width) * $site_width}]
# One M4 pitch of slack, since place_macro moves the pins onto tracks.
set y [expr {$core_y1 - [height_um $node_table] - 0.048}]
place_macro -macro_name [$node_table getName] -location [list $x $y] -orientation MY
set channel_x0 [expr {$x + [width_um $node_table]}]
set x [expr {$channel_x0 + $channel}]
place_macro -macro_name [$edge_table getName] -location [list $x $y] -orientation R0
lappend channels [list $channel_x0 [expr {$core_y1 - [height_um $node_table]}] $x $core_y1]
puts [format "Floorplan: %s MY, %s R0, channel %.2f um" [$node_table getName] [$edge_table getName] $channel]

# Keep-outs
# An instance's halo holds its four margins, as in DEF.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [concat $band $tables] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Channel blockages
# Logic stays out of the channels so that hold buffers for the macro inputs find room there.
foreach channel $channels {
  create_blockage -region $channel -soft
}

# Macro legality
set placed {}
foreach inst [concat $band $tables] {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 * $dbu || [$box yMin] < round($core_y0 * $dbu) || [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "Floorplan: %-36s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $::env(FLOW_DIR)/1_floorplan.odb

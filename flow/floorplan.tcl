# Floorplan: core and die sizes, macro rows and keep-outs

# Core side
#   Macros: 4 x 512x64 (784.48 x 191.34), 3 x 512x32 (416.64 x 191.34),
#   3 x 512x16 (236.8 x 191.34), 1 x 256x48 (596.48 x 118.78) = 1.046 mm2.
#   Cells with scan at global placement, before the tree and repair, without
#   buffers and ties (39,174 cells, 5,639 registers): 0.663 mm2, measured by
#   flow/freeze_area.tcl on the freeze netlist.
#   At 56% the core holds (1.046 + 0.663) / 0.56 = 3.05 mm2, a side of 1747.08 um,
#   taken up to the site grid: 1747.2 um wide and 463 rows (1750.14 um) high.
#   The widest row is 1437.92 um of macros and two 20 um gaps, which leaves two
#   end channels of 135 um.
# Die side
#   From the die edge inward: 70 um seal-ring offset, 70 um bond pad, 180 um pad
#   cell, then 40 um for the core ring (two 10 um straps 5 um apart, 5 um off the
#   core) and the pad-to-core routing: 360 um a side, so the die is
#   1747.2 + 2 x 360 = 2467.2 um, taken up to 2468 um for the pad ring's 1 um sites.
#   Each side has 1828 um between the corner cells for 20 pads of 80 um.
set core_side 1747.2
set die_side 2468.0

# Check the outline against the settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set core_height [expr { ([$core yMax] - [$core yMin]) / double($dbu) }]
set die_width [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
if { abs($die_width - $die_side) > 0.5 || abs($core_width - $core_side) > 4.0
     || abs($core_height - $core_side) > 4.0 } {
  utl::error FLW 201 "Outline ${die_width} / ${core_width} x ${core_height} differs from $die_side / $core_side"
}
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# Find a macro by its wrapper instance
proc find_macro { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK"
         && [string match "*${wrapper}.*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 202 "Expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in core coordinates
# R0 puts the pin edge south, MX north. The corner is snapped to the site grid.
proc put_macro { wrapper x y orient } {
  global core_x core_y
  set inst [find_macro $wrapper]
  set px [expr { $core_x + round($x / 0.48) * 0.48 }]
  set py [expr { $core_y + round($y / 0.42) * 0.42 }]
  place_macro -macro_name [$inst getName] -location [list $px $py] -orientation $orient
  $inst setPlacementStatus LOCKED
  return $inst
}

# Read a macro's width and height
proc macro_size { wrapper } {
  set master [[find_macro $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}
lassign [macro_size u_coef_ram0] wide_width macro_height
lassign [macro_size u_iter_ram0] narrow_width
lassign [macro_size u_stats_ram0] middle_width
lassign [macro_size u_degamma_ram] degamma_width degamma_height

# Rows and bands
# From the south: 60 um channel, pixel row MX, pixel band, pixel row R0, 20 um gap,
# solver row MX, solver band, solver row R0, 60 um channel. The two bands share
# 1747.2 - 120 - 4 x 191.34 - 20 = 841.8 um equally.
set edge_channel 60.0
set centre_gap 20.0
set band [expr { ($core_side - 2 * $edge_channel - 4 * $macro_height - $centre_gap) / 2.0 }]
set row4_y $edge_channel
set row3_y [expr { $row4_y + $macro_height + $band }]
set row2_y [expr { $row3_y + $macro_height + $centre_gap }]
set row1_y [expr { $core_side - $edge_channel - $macro_height }]

# Columns
# Macros in a row stand 20 um apart, and the rows are centred with equal end channels.
set gap 20.0
set row_width [expr { $wide_width + $narrow_width + $middle_width + 2 * $gap }]
set west [expr { ($core_side - $row_width) / 2.0 }]
set east [expr { $west + $row_width }]
set column2 [expr { $west + $wide_width + $gap }]

# Place the solver rows facing the solver band
set macros {}
lappend macros [put_macro u_coef_ram0 $west $row1_y R0]
lappend macros [put_macro u_iter_ram0 $column2 $row1_y R0]
lappend macros [put_macro u_stats_ram0 [expr { $column2 + $narrow_width + $gap }] $row1_y R0]
lappend macros [put_macro u_coef_ram1 $west $row2_y MX]
lappend macros [put_macro u_iter_ram1 $column2 $row2_y MX]
lappend macros [put_macro u_stats_ram1 [expr { $column2 + $narrow_width + $gap }] $row2_y MX]

# Place the pixel rows facing the pixel band
# With TCON_PANEL_EAST set, the panel RAM stands at the east end of its row, next to the panel
# pads, with the recip RAM beside it in compensate and the field RAM at the west end. Otherwise
# the panel RAM stands at the west end.
# Degamma stands at the west end next to the video input, 60 um from the spread RAM, with its pin
# edge level with the spread RAM's.
set degamma_gap 60.0
if { [info exists ::env(TCON_PANEL_EAST)] && $::env(TCON_PANEL_EAST) } {
  lappend macros [put_macro u_field_ram $west $row3_y R0]
  lappend macros [put_macro u_recip_ram [expr { $west + $narrow_width + $gap }] $row3_y R0]
  lappend macros [put_macro u_panel_ram [expr { $east - $wide_width }] $row3_y R0]
} else {
  lappend macros [put_macro u_panel_ram $west $row3_y R0]
  lappend macros [put_macro u_recip_ram $column2 $row3_y R0]
  lappend macros [put_macro u_field_ram [expr { $column2 + $middle_width + $gap }] $row3_y R0]
}
set spread_x [expr { $east - $wide_width }]
lappend macros [put_macro u_spread_ram $spread_x $row4_y MX]
lappend macros [put_macro u_degamma_ram [expr { $spread_x - $degamma_gap - $degamma_width }] \
  [expr { $row4_y + $macro_height - $degamma_height }] MX]

# Check that every macro was placed
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    incr macro_count
  }
}
if { $macro_count != [llength $macros] } {
  utl::error FLW 203 "Placed [llength $macros] macros of $macro_count"
}

# Keep cells out of a 10 um halo round each macro
proc hard_blockage { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
}
set halo 10.0
foreach inst $macros {
  set box [$inst getBBox]
  hard_blockage [expr { [$box xMin] / double($dbu) - $halo }] [expr { [$box yMin] / double($dbu) - $halo }] \
    [expr { [$box xMax] / double($dbu) + $halo }] [expr { [$box yMax] / double($dbu) + $halo }]
}

# Block the centre gap and the gaps inside each row, where cells would be cut off from their logic
hard_blockage [expr { $core_x + $west }] [expr { $core_y + $row3_y }] \
  [expr { $core_x + $east }] [expr { $core_y + $row2_y + $macro_height }]
foreach row_y [list $row1_y $row2_y] {
  hard_blockage [expr { $core_x + $west }] [expr { $core_y + $row_y }] \
    [expr { $core_x + $east }] [expr { $core_y + $row_y + $macro_height }]
}
hard_blockage [expr { $core_x + $west }] [expr { $core_y + $row3_y }] \
  [expr { $core_x + $east }] [expr { $core_y + $row3_y + $macro_height }]
hard_blockage [expr { $core_x + $spread_x - $degamma_gap }] \
  [expr { $core_y + $row4_y + $macro_height - $degamma_height }] \
  [expr { $core_x + $spread_x }] [expr { $core_y + $row4_y + $macro_height }]

puts "Floorplan: core ${core_side} um, die ${die_side} um, bands [format %.1f $band] um, end channels [format %.1f $west] um"

# Cell area at RTL freeze and the outline it sets

# Load the globally placed design: scan flops and lockups in, no tree and no repair yet
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up standard cells and macros
# Buffers come from placement's repair and ties from the flow's reset-pin tie-off, so neither
# counts, as at the first freeze.
set cells 0
set registers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* [$master getType]] && ![$master isFiller]
             && ![string match sg13g2_buf_* $name] && ![string match sg13g2_tie* $name] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [$master isSequential] } {
      incr registers
    }
  }
}

# Size the core for 56% utilization on the site grid (0.48 x 3.78 um), and add 360 um of pad
# ring on each side, rounded up to a whole um for the pad ring's 1 um sites
set utilization 0.56
set core_side [expr { sqrt(($cell_area + $macro_area) / $utilization) }]
set core_side_x [expr { ceil($core_side / 0.48) * 0.48 }]
set core_side_y [expr { ceil($core_side / 3.78) * 3.78 }]
set die_side [expr { ceil($core_side_x + 2 * 360) }]

set figures [open $::env(TCON_FIGURES) w]
puts $figures "cells $cells"
puts $figures "registers $registers"
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "core_side_um %.2f" $core_side]
puts $figures [format "core_side_on_grid_um %.2f x %.2f" $core_side_x $core_side_y]
puts $figures [format "die_side_um %.2f" $die_side]
puts $figures [format "die_area_um2 %.0f" [expr { $die_side * $die_side }]]
close $figures
puts "Freeze area: $cells cells, [format %.0f $cell_area] um2 with [format %.0f $macro_area] um2 of macros; core [format %.2f $core_side] um at 56%, die [format %.2f $die_side] um"

# Placement at the pads: SPI receive fence and panel output registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Find the pad cell that serves a port
proc port_pad { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 401 "No port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 402 "No pad cell on port $port"
}

proc pad_centre { port } {
  set box [[port_pad $port] getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "CORE" && ![$master isSequential]
                 && ![string match sg13g2_tie* [$master getName]] }]
}

# Fence the SPI receive logic at the north pads
# spi_mosi and spi_cs_n are valid 45 ns after the falling SCLK edge, which leaves 5 ns to the rising
# edge for the pad, the wire and the logic ahead of the shift, address and command registers. The
# placer had put that logic 1.7 mm from its pads, beside the register bus in the pixel band, so every
# register on spi_sclk and the logic that feeds only them are fenced next to the SPI pads. The clk
# side of the port stays free, since its only link to this logic is the bounded request crossing.
set spi_members {}
foreach cell [all_registers -clock spi_sclk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst == "NULL" } {
    utl::error FLW 403 "No instance [get_full_name $cell]"
  }
  dict set spi_members [$inst getName] $inst
}
set spi_registers [dict size $spi_members]
if { $spi_registers < 100 } {
  utl::error FLW 404 "Only $spi_registers registers on spi_sclk"
}

# Collect the logic cone ahead of those registers, up to other registers and the pads
set frontier [dict values $spi_members]
set cone {}
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && [is_logic $source]
             && ![dict exists $cone [$source getName]] && ![dict exists $spi_members [$source getName]] } {
          dict set cone [$source getName] $source
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}

# Keep only the cells whose every load is inside the fence
set changed 1
while { $changed } {
  set changed 0
  dict for {name inst} $cone {
    set private 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        set private 0
      }
      foreach load [[$iterm getNet] getITerms] {
        set target [[$load getInst] getName]
        if { [$load isInputSignal] && ![dict exists $cone $target] && ![dict exists $spi_members $target] } {
          set private 0
        }
      }
    }
    if { !$private } {
      set cone [dict remove $cone $name]
      set changed 1
    }
  }
}
set spi_members [dict merge $spi_members $cone]

# Size the fence for 50% of its rows, across the channel between the core's north edge and the
# halo of the solver's north macro row, centred on the SPI pads
set spi_area 0.0
dict for {name inst} $spi_members {
  set master [$inst getMaster]
  set spi_area [expr { $spi_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set fence_top [microns [$core yMax]]
set fence_bottom [microns [$core yMin]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set fence_bottom [expr { max($fence_bottom, [microns [[$inst getBBox] yMax]] + 10.0) }]
  }
}
set row_height 3.78
set fence_bottom [expr { [microns [$core yMin]]
  + ceil(($fence_bottom - [microns [$core yMin]]) / $row_height) * $row_height }]
set fence_height [expr { $fence_top - $fence_bottom }]
if { $fence_height < 30.0 } {
  utl::error FLW 405 "North channel only [format %.1f $fence_height] um high"
}
set fence_width [expr { $spi_area / 0.5 / $fence_height }]
set pad_x 0.0
foreach port {spi_sclk spi_cs_n spi_mosi spi_miso} {
  set pad_x [expr { $pad_x + [lindex [pad_centre $port] 0] / 4.0 }]
}
set fence_left [expr { $pad_x - $fence_width / 2.0 }]
set fence_right [expr { $pad_x + $fence_width / 2.0 }]

set region [odb::dbRegion_create $block spi_receive]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { round($fence_left * $dbu) }] [expr { round($fence_bottom * $dbu) }] \
  [expr { round($fence_right * $dbu) }] [expr { round($fence_top * $dbu) }]
set group [odb::dbGroup_create $region spi_receive]
dict for {name inst} $spi_members {
  $group addInst $inst
}
puts [format "Regions: SPI fence of %d cells (%d registers, %.0f um2) at x %.1f to %.1f, y %.1f to %.1f" \
  [dict size $spi_members] $spi_registers $spi_area $fence_left $fence_right $fence_bottom $fence_top]

# Place each panel output register, and the scan multiplexer behind it, at the core's east edge
# level with its pad
# The pads run along the whole east side, so the registers are placed one by one in the last sites
# of the row nearest each pad's centre. They are fixed for the placer, which then draws the FIFO's
# read side toward them.
proc free_x { row width } {
  set block [ord::get_db_block]
  set row_box [$row getBBox]
  set x [expr { [$row_box xMax] - $width }]
  set site [[$row getSite] getWidth]
  while { $x > [$row_box xMin] } {
    set clear 1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
           && [$box xMin] < $x + $width && [$box xMax] > $x } {
        set clear 0
        set x [expr { [$box xMin] - $width }]
        set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site }]
        break
      }
    }
    if { $clear } {
      return $x
    }
  }
  utl::error FLW 406 "No free site in row [$row getName]"
}

proc place_at_row { inst row } {
  set x [free_x $row [[$inst getMaster] getWidth]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

if { [info exists ::env(TCON_PANEL_EAST)] && $::env(TCON_PANEL_EAST) } {
  set panel_ports {pnl_data[0] pnl_data[1] pnl_data[2] pnl_data[3] pnl_data[4] pnl_data[5] pnl_data[6]
    pnl_data[7] pnl_field[0] pnl_field[1] pnl_de pnl_hsync pnl_vsync}
  set placed 0
  foreach port $panel_ports {
    set pad_y [expr { round([lindex [pad_centre $port] 1] * $dbu) }]
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMax] != [$core xMax] } {
        continue
      }
      set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $pad_y) }]
      if { $best == {} || $distance < $best_distance } {
        set best $row
        set best_distance $distance
      }
    }
    if { $best == {} } {
      utl::error FLW 407 "No row ends at the core's east edge"
    }

    # Walk back from the pad through the scan multiplexer to the register
    set net [[port_pad $port] findITerm c2p]
    set chain {}
    set driver {}
    for { set step 0 } { $step < 3 && $driver == {} } { incr step } {
      set source {}
      foreach iterm [[$net getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set source [$iterm getInst]
        }
      }
      if { $source == {} } {
        utl::error FLW 408 "Nothing drives the pad of $port"
      }
      if { [[$source getMaster] isSequential] } {
        set driver $source
      } elseif { [string match *u_pad_mux* [$source getName]] } {
        lappend chain $source
        set net [$source findITerm A0]
      } else {
        utl::error FLW 409 "Unexpected cell [$source getName] between $port and its register"
      }
    }
    if { $driver == {} || ![string match u_core.u_pnl_out.* [$driver getName]] } {
      utl::error FLW 410 "No panel output register drives $port"
    }
    foreach inst [concat $chain [list $driver]] {
      place_at_row $inst $best
      incr placed
    }
  }
  puts "Regions: $placed panel output cells fixed at the east edge"
}

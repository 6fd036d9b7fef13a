# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group centres in um: two rows of eight in each band, then the north and south channels and the
# end channels of the double macro row
set targets {}
foreach y {716 926 1539 1750} {
  foreach x {469 688 906 1125 1343 1562 1780 1999} {
    lappend targets [list $x $y]
  }
}
lappend targets {600 2075} {900 2075} {1800 2075}
lappend targets {600 389} {1150 389} {1700 389}
lappend targets {428 1233} {2020 1233}

# Groups by the video pads, which get flops on vid_clk as well
set video_groups {35 36}

# Cells of a group
set gates {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
}
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

# Find the clock nets where the tree will start: the core side of each clock pad
set clock_net {}
foreach port {clk vid_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 601 "No port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      dict set clock_net $port [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  if { ![dict exists $clock_net $port] } {
    utl::error FLW 602 "No pad on clock port $port"
  }
}

# Take the scan enable from a flop that scan insertion swapped
set scan_enable NULL
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if { $scan_enable == "NULL" } {
  utl::error FLW 603 "No scan flop to take the scan enable from"
}

# Create the groups
# The gates are dont_touch, so that buffer removal and repair leave them and their ties alone. The
# flops are not: the tree builder stops on a dont_touch sink.
set spares {}
set group_cells {}
set index 0
foreach target $targets {
  set group [format g%02d $index]
  set low_net [odb::dbNet_create $block spare_${group}_low]
  set high_net [odb::dbNet_create $block spare_${group}_high]
  set group_members {}

  # Add the flops on clk, and on vid_clk by the video pads
  set flop_clocks {clk clk}
  if { [lsearch -exact $video_groups $index] >= 0 } {
    lappend flop_clocks vid_clk vid_clk
  }
  set count 0
  foreach port $flop_clocks {
    set inst [odb::dbInst_create $block $flop_master spare_${group}_sdf_$count]
    [$inst findITerm D] connect $low_net
    [$inst findITerm RESET_B] connect $high_net
    [$inst findITerm CLK] connect [dict get $clock_net $port]
    [$inst findITerm SCE] connect $scan_enable
    lappend group_members $inst
    incr count
  }

  # Add the gates, every input tied low
  foreach {function master_name number} $gates {
    set master [$db findMaster $master_name]
    for { set count 0 } { $count < $number } { incr count } {
      set inst [odb::dbInst_create $block $master spare_${group}_${function}_$count]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low_net
        }
      }
      $inst setDoNotTouch 1
      lappend group_members $inst
    }
  }

  # Add the ties
  set low [odb::dbInst_create $block $low_master spare_${group}_tielo]
  [$low findITerm L_LO] connect $low_net
  set high [odb::dbInst_create $block $high_master spare_${group}_tiehi]
  [$high findITerm L_HI] connect $high_net
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  lappend group_members $low $high

  dict set group_cells $group $group_members
  lappend spares {*}$group_members
  incr index
}

# Pack each group around its centre, a pair of flops or the gates to a row, nearest rows first
set rows [$block getRows]
set row_limit [expr { round(34.0 * $dbu) }]
foreach target $targets group [dict keys $group_cells] {
  lassign $target x y
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]

  # Split the group into rows
  set lines {}
  set line {}
  set width 0
  foreach inst [dict get $group_cells $group] {
    set cell_width [[$inst getMaster] getWidth]
    if { $width + $cell_width > $row_limit && [llength $line] > 0 } {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines [list $width $line]

  # Rank the rows that span the group by distance from its centre
  set ranked {}
  foreach row $rows {
    set box [$row getBBox]
    if { [$box xMin] <= $x - $row_limit / 2 && [$box xMax] >= $x + $row_limit / 2 } {
      lappend ranked [list $row [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]]
    }
  }
  set ranked [lsort -integer -index 1 $ranked]
  if { [llength $ranked] < [llength $lines] } {
    utl::error FLW 604 "No rows for spare group $group"
  }

  # Line the cells up from the site nearest the centre
  foreach entry $lines ranking [lrange $ranked 0 [expr { [llength $lines] - 1 }]] {
    lassign $entry width line
    set row [lindex $ranking 0]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr { [$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site }]
    foreach inst $line {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
}

# Join the new cells to the supplies
global_connect

# Legalise
# Every cell is legalised here, and the spares are then held FIRM so that the second global
# placement and the later legalising steps keep each group where it landed.
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# Report each group's offset from its centre
set report {}
set total_area 0.0
set worst 0.0
foreach target $targets group [dict keys $group_cells] {
  lassign $target x y
  set sum_x 0.0
  set sum_y 0.0
  set far 0.0
  set group_members [dict get $group_cells $group]
  foreach inst $group_members {
    set box [$inst getBBox]
    set cell_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set cell_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set sum_x [expr { $sum_x + $cell_x }]
    set sum_y [expr { $sum_y + $cell_y }]
    set far [expr { max($far, abs($cell_x - $x) + abs($cell_y - $y)) }]
    set master [$inst getMaster]
    set total_area [expr { $total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  set centre_x [expr { $sum_x / [llength $group_members] }]
  set centre_y [expr { $sum_y / [llength $group_members] }]
  set offset [expr { hypot($centre_x - $x, $centre_y - $y) }]
  set worst [expr { max($worst, $offset) }]
  lappend report [format "group %s cells %d target %.1f %.1f centre %.1f %.1f offset %.1f farthest_cell %.1f" \
    $group [llength $group_members] $x $y $centre_x $centre_y $offset $far]
}
set summary [format "groups %d cells %d area_um2 %.1f worst_offset %.1f" \
  [dict size $group_cells] [llength $spares] $total_area $worst]
puts "Spares: $summary"
if { [info exists ::env(TCON_SPARES_REPORT)] } {
  set file [open $::env(TCON_SPARES_REPORT) w]
  puts $file $summary
  foreach line $report {
    puts $file $line
  }
  close $file
}
foreach line $report {
  puts "Spares: $line"
}

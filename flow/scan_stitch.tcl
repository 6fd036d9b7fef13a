# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(TCON_SCAN_CHAINS)

# Share with the procs below, because the flow sources hooks inside a proc
global position column_width domain

# Place the cells once if the flow skipped it, since every pad pin is placed already
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "Scan: placing $unplaced cells before stitching"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Add the spare cell groups, so that their flops join the chains
if { [info exists ::env(TCON_SPARES)] && $::env(TCON_SPARES) } {
  source $::env(TCON_SPARES_TCL)
}

# Find the driver of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its source port or register, counting inversions
proc clock_domain { iterm } {
  set net [$iterm getNet]
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return unclocked
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return "[[lindex $bterms 0] getName][expr { $inverted ? "/fall" : "" }]"
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return unclocked
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_IOPad* $master] } {
      set net [[$inst findITerm pad] getNet]
    } elseif { [regexp {^sg13g2_(s?df|dl)} $master] } {
      return "[$inst getName][expr { $inverted ? "/fall" : "" }]"
    } elseif { [regexp {gcp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(inv|buf|mux2)} $master] } {
      if { [string match sg13g2_inv* $master] } {
        set inverted [expr { !$inverted }]
      }
      set input [expr { [string match sg13g2_mux2* $master] ? "A0" : "A" }]
      set net [[$inst findITerm $input] getNet]
    } else {
      utl::error FLW 401 "Clock of [[$iterm getInst] getName] passes $master ([$inst getName])"
    }
  }
  utl::error FLW 402 "Clock of [[$iterm getInst] getName] too deep"
}

# Find the TAP as scan_insert.tcl does
set tap_prefix {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*\.u_jtag_tap)\.} [$inst getName] -> prefix] } {
    set tap_prefix $prefix
    break
  }
}

# Collect the scan flops with their domains and places
set flops {}
array set domain {}
array set position {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { $tap_prefix != "" && [string match "${tap_prefix}.*" [$inst getName]] } {
    continue
  }
  lappend flops $inst
  set domain($inst) [clock_domain [$inst findITerm CLK]]
  set box [$inst getBBox]
  set position($inst) [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 403 "Only $flop_count scan flops"
}

# Mark synchronizer first stages: the synchronizers' stage1 registers, and any flop whose D comes
# straight from a register of another domain
array set first_stage {}
foreach inst $flops {
  set first_stage($inst) [string match *stage1* [$inst getName]]
  set net [[$inst findITerm D] getNet]
  if { $first_stage($inst) || $net == "NULL" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    continue
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if { [regexp {^sg13g2_(s?df|dl)} $master] } {
    set source_domain [expr { [info exists domain($source)] ? $domain($source)
                              : [clock_domain [$source findITerm CLK]] }]
    if { $source_domain != $domain($inst) } {
      set first_stage($inst) 1
    }
  }
}

# Find a port's pad and its core-side net
proc pad_cell { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 404 "No pad on $port"
}
proc centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Find the scan-out input of each pad-sharing mux, and the domain of the panel register behind it
# In RTL scan_out[k] is scan_in[k], so the scan side of the mux leads back to the vid_data[k] pad's net.
array set scan_in_net {}
array set scan_out_pin {}
array set out_domain {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set scan_in_net($k) [[[pad_cell vid_data\[$k\]] findITerm p2c] getNet]
  set frontier [list [[[pad_cell pnl_data\[$k\]] findITerm c2p] getNet]]
  set scan_out_pin($k) NULL
  set out_domain($k) {}
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set source [$driver getInst]
      if { [info exists domain($source)] } {
        lappend out_domain($k) $domain($source)
        continue
      }
      foreach iterm [$source getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        if { [$iterm getNet] == $scan_in_net($k) } {
          set scan_out_pin($k) $iterm
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  if { $scan_out_pin($k) == "NULL" } {
    utl::error FLW 405 "No scan_out\[$k\] input between vid_data\[$k\] and pnl_data\[$k\]"
  }
}

# Find the domain that takes each scan-in pad functionally
array set in_domain {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set in_domain($k) {}
  foreach iterm [$scan_in_net($k) getITerms] {
    set inst [$iterm getInst]
    if { [info exists domain($inst)] && [[$iterm getMTerm] getName] == "D" } {
      lappend in_domain($k) $domain($inst)
    }
  }
}

# Pick each chain's head and tail
# The head is the nearest flop of the scan-in pad's own domain, and the tail the nearest flop of the
# panel register's domain, neither of them a synchronizer stage. The scan-in and scan-out paths then
# stay inside one clock in every mode, also where the flop's scan input is timed in function.
proc nearest_flop { candidates x y } {
  global position
  set best {}
  set best_distance 1e30
  foreach inst $candidates {
    lassign $position($inst) fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
array set taken {}
array set head {}
array set tail {}
for { set k 0 } { $k < $chain_count } { incr k } {
  foreach end {head tail} {
    if { $end == "head" } {
      set wanted [lindex $in_domain($k) 0]
      lassign [centre [pad_cell vid_data\[$k\]]] x y
    } else {
      set wanted [lindex $out_domain($k) 0]
      lassign [centre [pad_cell pnl_data\[$k\]]] x y
    }
    set candidates {}
    foreach inst $flops {
      if { [info exists taken($inst)] || $domain($inst) != $wanted } {
        continue
      }
      if { $first_stage($inst) || [string match *stage2* [$inst getName]] } {
        continue
      }
      lappend candidates $inst
    }
    if { $wanted == "" || [llength $candidates] == 0 } {
      utl::error FLW 408 "No flop of domain '$wanted' for the $end of chain $k"
    }
    set chosen [nearest_flop $candidates $x $y]
    set taken($chosen) 1
    set ${end}($k) $chosen
  }
}

# Share the other flops out in bands by height, one band a chain, lowest pads to the lowest band
set chain_order {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set in_y [lindex [centre [pad_cell vid_data\[$k\]]] 1]
  set out_y [lindex [centre [pad_cell pnl_data\[$k\]]] 1]
  lappend chain_order [list $k [expr { $in_y + $out_y }]]
}
set chain_order [lsort -real -index 1 $chain_order]
set by_height {}
foreach inst $flops {
  if { ![info exists taken($inst)] } {
    lappend by_height [list $inst [lindex $position($inst) 1]]
  }
}
set by_height [lsort -real -index 1 $by_height]
set pool_count [llength $by_height]
array set members {}
set start 0
for { set band 0 } { $band < $chain_count } { incr band } {
  set end [expr { ($pool_count * ($band + 1)) / $chain_count }]
  set k [lindex [lindex $chain_order $band] 0]
  set members($k) {}
  foreach entry [lrange $by_height $start [expr { $end - 1 }]] {
    lappend members($k) [lindex $entry 0]
  }
  set start $end
}

# Keep each synchronizer's first stage right ahead of its second stage, in the second stage's chain
# A first stage must feed one flop of its own clock and nothing else, so its Q may only reach the
# next stage, by D and scan-in alike.
array unset ::stage_successor
array set ::stage_successor {}
array set chain_of {}
foreach k [array names members] {
  foreach inst [concat $members($k) $head($k) $tail($k)] {
    set chain_of($inst) $k
  }
}
foreach k [array names members] {
  foreach inst $members($k) {
    set q_net [[$inst findITerm Q] getNet]
    if { !$first_stage($inst) || $q_net == "NULL" } {
      continue
    }
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "D" && [info exists chain_of($load)] && $domain($load) == $domain($inst) } {
        set ::stage_successor($inst) $load
      }
    }
  }
}
foreach inst [array names ::stage_successor] {
  set k $chain_of($inst)
  set index [lsearch -exact $members($k) $inst]
  set members($k) [lreplace $members($k) $index $index]
  lappend members($chain_of($::stage_successor($inst))) $inst
}
puts "Scan: [array size ::stage_successor] first stages kept ahead of their second stages"
foreach k [array names members] {
  foreach inst $members($k) {
    if { $first_stage($inst) && ![info exists ::stage_successor($inst)] } {
      puts "Scan: first stage [$inst getName] has no second stage on a chain"
    }
  }
}

# Put each first stage back in front of its second stage once a chain is ordered
proc join_stages { order } {
  set leaders {}
  foreach inst [array names ::stage_successor] {
    dict set leaders $::stage_successor($inst) $inst
  }
  set joined {}
  foreach inst $order {
    if { [info exists ::stage_successor($inst)] } {
      continue
    }
    if { [dict exists $leaders $inst] } {
      lappend joined [dict get $leaders $inst]
    }
    lappend joined $inst
  }
  return $joined
}

# Keep a lockup latch off a first stage's scan input: where a domain starts with a first stage,
# take the next plain flop of that domain ahead of it
proc shield_stages { order } {
  global domain
  set count [llength $order]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [lindex $order $i]
    if { ![info exists ::stage_successor($inst)] } {
      continue
    }
    if { $i > 0 && $domain([lindex $order [expr { $i - 1 }]]) == $domain($inst) } {
      continue
    }
    for { set j [expr { $i + 2 }] } { $j < $count } { incr j } {
      set other [lindex $order $j]
      if { $domain($other) != $domain($inst) } {
        break
      }
      set previous [lindex $order [expr { $j - 1 }]]
      if { ![info exists ::stage_successor($other)] && ![info exists ::stage_successor($previous)] } {
        set order [linsert [lreplace $order $j $j] $i $other]
        break
      }
    }
  }
  return $order
}

# Order a chain west to east in 40 um columns, up and down alternately
set column_width 40.0
proc serpentine { insts } {
  global position column_width
  set keyed {}
  foreach inst $insts {
    lassign $position($inst) x y
    set column [expr { int(floor($x / $column_width)) }]
    set key [expr { ($column % 2) ? -$y : $y }]
    lappend keyed [list $inst $column $key]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Make or find the net on a pin
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set name "scan_[string map {. _ [ _ ] _ $ _} [$inst getName]]_$pin"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report {}
set lockup_total 0
set lengths {}
foreach k [lsort -integer [array names members]] {
  set head_domain $domain($head($k))
  set tail_domain $domain($tail($k))

  # Group the band by domain
  # The head's domain runs first and the tail's last. Where they are one domain, its flops west
  # of the band's middle open the chain and the rest close it.
  array unset groups
  array set groups {}
  set xs {}
  foreach inst $members($k) {
    lappend groups($domain($inst)) $inst
    lappend xs [lindex $position($inst) 0]
  }
  set middle [lindex [lsort -real $xs] [expr { [llength $xs] / 2 }]]
  set opening {}
  set closing {}
  foreach name [list $head_domain $tail_domain] {
    if { ![info exists groups($name)] } {
      continue
    }
    foreach inst $groups($name) {
      if { $head_domain == $tail_domain } {
        if { [lindex $position($inst) 0] < $middle } {
          lappend opening $inst
        } else {
          lappend closing $inst
        }
      } elseif { $name == $head_domain } {
        lappend opening $inst
      } else {
        lappend closing $inst
      }
    }
    unset groups($name)
  }
  set others {}
  foreach name [array names groups] {
    set sum 0.0
    foreach inst $groups($name) {
      set sum [expr { $sum + [lindex $position($inst) 0] }]
    }
    lappend others [list $name [expr { $sum / [llength $groups($name)] }]]
  }
  set order [list $head($k) {*}[serpentine $opening]]
  foreach entry [lsort -real -index 1 $others] {
    lappend order {*}[serpentine $groups([lindex $entry 0])]
  }
  lappend order {*}[serpentine $closing] $tail($k)
  set order [shield_stages [join_stages $order]]

  # Connect scan-in, flop to flop with a lockup latch at each change of domain, and scan-out
  set previous_net $scan_in_net($k)
  set previous {}
  set lockups 0
  set domains [list $domain([lindex $order 0])]
  foreach inst $order {
    if { $previous != "" && $domain($previous) != $domain($inst) } {
      set name "scan_lockup_${k}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set previous_net [pin_net $latch Q]
      incr lockups
      lappend domains $domain($inst)
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [pin_net $inst Q]
    set previous $inst
  }
  $scan_out_pin($k) disconnect
  $scan_out_pin($k) connect $previous_net
  incr lockup_total $lockups
  lappend lengths [llength $order]
  lappend report [format "chain %d scan_in vid_data\[%d\] scan_out pnl_data\[%d\] length %d lockups %d head %s tail %s domains %s" \
    $k $k $k [llength $order] $lockups [$head($k) getName] [$tail($k) getName] [join $domains ,]]
}

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr { 100.0 * ($longest - $shortest) / $longest }]
if { $spread > 2.0 } {
  utl::error FLW 407 "Chain lengths $shortest to $longest differ by [format %.2f $spread]%"
}

# Join the new latches and ties to the supplies
global_connect

# Write the chain report
set summary [format "chains %d flops %d shortest %d longest %d spread_pct %.2f lockups %d" \
  $chain_count $flop_count $shortest $longest $spread $lockup_total]
set file [open $::env(TCON_SCAN_REPORT) w]
puts $file $summary
foreach line $report {
  puts $file $line
}
close $file
puts "Scan: $summary"
foreach line $report {
  puts "Scan: $line"
}

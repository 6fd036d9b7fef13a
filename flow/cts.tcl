# Clock tree finish: constraints, SRAM clocks and repair

# Read the constraints again on the built tree, so port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc -mode flow $::env(TCON_SDC)
set_mode flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the flops that capture a macro's read data
proc capture_flops { macro } {
  set flops {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] == "D" } {
        lappend flops [$load getInst]
      }
    }
  }
  return $flops
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the tree net one stage up, through a buffer or a pair of inverters
proc tree_parent { net } {
  set inverted 0
  for { set depth 0 } { $depth < 2 && $net != "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName] -> kind] } {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
    if { $kind == "inv" } {
      set inverted [expr { !$inverted }]
    }
    if { !$inverted } {
      return $net
    }
  }
  return NULL
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc load_count { net } {
  return [expr { [llength [$net getITerms]] - 1 }]
}

# Hang each SRAM clock gate on the register tree, one level above its earliest capture flop's
# leaf and higher until the macro is clocked ahead of its read data flops by lead_target
# The macro's clock-to-output is most of the read path, so an early macro clock is read margin,
# and it covers most of the hold at the macro inputs. The leads moved by up to 0.25 ns between
# this estimate and the routed chip, so the estimate aims at 0.6 ns for the planned 0.5 ns.
# Nets that already drive eight pins are passed over, to keep the kit's fanout limit.
set lead_target 0.6
set block [ord::get_db_block]
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set gate [net_driver [[$macro findITerm A_CLK] getNet]]
  set flops [capture_flops $macro]
  if { $gate == "NULL" || ![string match *gcp* [[$gate getMaster] getName]] || [llength $flops] == 0 } {
    utl::error FLW 501 "[$macro getName]: no clock gate or no capture flops found"
  }
  set gate_pin [$gate findITerm CLK]
  if { [$gate_pin getNet] != "NULL" } {
    utl::warn FLW 502 "[$macro getName]: clock gate [$gate getName] was left on the tree"
    continue
  }
  set earliest [lindex $flops 0]
  foreach flop $flops {
    if { [pin_arrival $flop CLK] < [pin_arrival $earliest CLK] } {
      set earliest $flop
    }
  }
  set flop_arrival [pin_arrival $earliest CLK]
  set tap [tree_parent [[$earliest findITerm CLK] getNet]]
  set chosen NULL
  set lead 0.0
  set levels 0
  while { $tap != "NULL" } {
    incr levels
    if { [load_count $tap] < 8 } {
      if { $chosen != "NULL" } {
        $gate_pin disconnect
      }
      $gate_pin connect $tap
      set chosen $tap
      estimate_parasitics -placement
      set flop_arrival [pin_arrival $earliest CLK]
      set lead [expr { $flop_arrival - [pin_arrival $macro A_CLK] }]
      if { $lead >= $lead_target } {
        break
      }
    }
    set tap [tree_parent $tap]
  }
  if { $chosen == "NULL" } {
    utl::error FLW 503 "[$macro getName]: no tap with room on the register tree"
  }
  puts [format "SRAM clock: %s at %.3f ns, capture flops from %.3f ns, lead %.3f ns, %d levels up on %s" \
    [$macro getName] [pin_arrival $macro A_CLK] $flop_arrival $lead $levels [$chosen getName]]
}

# Repair setup on the functional paths, with test_mode held low by constraints.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports test_mode]

# Repair hold on every path at both corners, scan shift included
# This pass alone frees test_mode and scan enable, as the constraints intend.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

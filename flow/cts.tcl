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

# Find the tree net one stage up, through a buffer or a pair of inverters
proc tree_parent { net } {
  set inverted 0
  for { set depth 0 } { $depth < 2 && $net != "NULL" } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName] -> kind] } {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
    if { $kind == "buf" && !$inverted } {
      return $net
    }
    set inverted [expr { !$inverted }]
    if { !$inverted } {
      return $net
    }
  }
  return NULL
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Hang each SRAM clock gate higher on the register tree until the macro is clocked no later
# than its capture flops, one buffer level at a time
# The macro's clock-to-output is most of the read path, so an early macro clock is read margin.
set block [ord::get_db_block]
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set clock_net [[$macro findITerm A_CLK] getNet]
  set gate {}
  set last_master none
  for { set depth 0 } { $depth < 8 && $gate == "" && $clock_net != "NULL" } { incr depth } {
    set driver {}
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set last_master [[$driver getMaster] getName]
    if { [string match *gcp* [[$driver getMaster] getName]] } {
      set gate $driver
    } elseif { [regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]] } {
      set clock_net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set flops [capture_flops $macro]
  if { $gate == "" || [llength $flops] == 0 } {
    utl::warn FLW 501 "[$macro getName]: clock driven by $last_master, [llength $flops] capture flops"
    continue
  }
  set flop_arrival 1e9
  foreach flop $flops {
    set flop_arrival [expr { min($flop_arrival, [pin_arrival $flop CLK]) }]
  }
  set gate_pin [$gate findITerm CLK]
  for { set level 0 } { $level < 4 } { incr level } {
    set macro_arrival [pin_arrival $macro A_CLK]
    if { $macro_arrival <= $flop_arrival } {
      break
    }
    set parent [tree_parent [$gate_pin getNet]]
    if { $parent == "NULL" } {
      break
    }
    $gate_pin disconnect
    $gate_pin connect $parent
    estimate_parasitics -placement
  }
  puts [format "SRAM clock: %s at %.3f ns, capture flops from %.3f ns, raised %d levels" \
    [$macro getName] [pin_arrival $macro A_CLK] $flop_arrival $level]
}

# Repair setup on the functional paths, with test_mode held low by constraints.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports test_mode]

# Repair hold on every path, scan shift included
# This pass alone frees test_mode and scan enable, as the constraints intend.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

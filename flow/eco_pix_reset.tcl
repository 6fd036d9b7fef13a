# Pixel-reset blank in spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TCON_ECO_BASE)/6_final.odb
read_sdc $::env(TCON_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TCON_ECO_REPORT) w]
puts $report "# Pixel-reset blank ECO on $::env(TCON_ECO_BASE)/6_final.odb, constraints $::env(TCON_ECO_SDC)"

# Log a line and keep it for the report
proc note { line } {
  puts "eco_pix_reset: $line"
  puts $::report $line
}

# Find the one cell whose name matches
proc find_one_inst { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 701 "[llength $found] cells match $pattern, 1 expected"
  }
  return [lindex $found 0]
}

# Measure between cell centres
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance_um { from to } {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu) }]
}

# Extract, hand the parasitics to the timer and report slack at each corner
proc timing_state { label } {
  set spef $::env(RESULTS_DIR)/eco_pix_reset_$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set parts {}
  foreach corner {slow fast} {
    lappend parts [format "%s setup %.3f hold %.3f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  note "timing $label: [join $parts {, }] ns"
}

# Report the worst slack and slew at the pins of the changed logic
proc pin_state { label pins } {
  foreach name $pins {
    set pin [get_pins $name]
    note [format "%s %s: setup %.3f hold %.3f slew %.3f ns" $label $name \
      [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
  }
}

# Pick the free spare of a master nearest a point
# A spare is free while every input it has is on its group's tie nets, apart from a flop's clock
# and scan pins, which stay on the tree and the chain.
proc nearest_spare { master_name point } {
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if { ![string match spare_g* [$inst getName]] || [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] || [lsearch -exact {CLK SCD SCE} $pin] >= 0 } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || ![regexp {^spare_g[0-9]+_(low|high)$} [$net getName]] } {
        set free 0
      }
    }
    set distance [distance_um [centre $inst] $point]
    if { $free && ($best == "NULL" || $distance < $best_distance) } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 702 "No free spare $master_name"
  }
  regexp {^spare_(g[0-9]+)_} [$best getName] -> group
  note [format "spare %s (%s, group %s) %.1f um from the logic" [$best getName] $master_name $group $best_distance]
  return $best
}

# Move a pin from its net to another, freeing a tie net on the way
proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend ::touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# Count the violations in the router's report
# A report with lines but no violation entry counts as unread, so that a change of its format fails.
proc router_violations { path } {
  if { ![file exists $path] } {
    utl::error FLW 706 "The router wrote no violation report"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type} $text]
  if { $count == 0 && [string trim $text] ne "" } {
    utl::error FLW 708 "No violation entry read from the non-empty report $path"
  }
  return $count
}

# Measure a net's routed wire
proc wire_um { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0.0
  }
  return [expr { [$wire getLength] / double($::dbu) }]
}

# Find the logic
if { [$block findNet eco_led_blank_next] != "NULL" } {
  utl::error FLW 700 "The pixel-reset blank ECO is already in this layout"
}
# The pix_reset register resets to 1, so synthesis keeps its complement in a flop that resets to
# 0. The true value is the output of the one inverter on its Q, which keeps the new flop's reset
# state equal to the RTL's.
set source_flop [find_one_inst {u_core.u_regs.pix_reset$*}]
set blank_flop [find_one_inst {u_core.u_frame_ctrl.led_blank$*}]
set inverters {}
foreach iterm [[[$source_flop findITerm Q] getNet] getITerms] {
  if { [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
    lappend inverters [$iterm getInst]
  }
}
if { [llength $inverters] != 1 } {
  utl::error FLW 703 "[llength $inverters] inverters on [$source_flop getName]/Q, 1 expected"
}
set pix_reset [[[lindex $inverters 0] findITerm Y] getNet]
set old_d [[$blank_flop findITerm D] getNet]
set core_reset [[$blank_flop findITerm RESET_B] getNet]
set old_driver NULL
foreach iterm [$old_d getITerms] {
  if { [$iterm isOutputSignal] } {
    set old_driver [$iterm getInst]
  }
}
if { $old_driver == "NULL" } {
  utl::error FLW 704 "No driver on [$old_d getName]"
}
note "pix_reset [$pix_reset getName], led_blank D [$old_d getName] from [$old_driver getName], core reset [$core_reset getName]"
set blank_pins [lmap pin {D RESET_B} {string cat [$blank_flop getName] / $pin}]

timing_state before
pin_state before $blank_pins

# Take the flop and the edge gates nearest pix_reset, and the OR nearest the old D driver
set source_point [centre [lindex $inverters 0]]
set flop [nearest_spare sg13g2_sdfrbpq_1 $source_point]
set inverter [nearest_spare sg13g2_inv_1 $source_point]
set and_gate [nearest_spare sg13g2_and2_1 $source_point]
set or_gate [nearest_spare sg13g2_or2_1 [centre $old_driver]]

set last_q [[$flop findITerm Q] getNet]
if { $last_q == "NULL" } {
  utl::error FLW 705 "Spare flop [$flop getName] drives no scan link"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched_nets {}

# Free the spares and their tie nets
set tie_nets {}
foreach inst [list $flop $inverter $and_gate $or_gate] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [regexp {^spare_g[0-9]+_(low|high)$} [$net getName]] } {
      lappend tie_nets $net
      $net setDoNotTouch 0
    }
  }
}
set tie_nets [lsort -unique $tie_nets]

# Make the new nets
set last_n [odb::dbNet_create $block eco_pix_reset_last_n]
set rise [odb::dbNet_create $block eco_pix_reset_rise]
set blank_next [odb::dbNet_create $block eco_led_blank_next]

# Register pix_reset on the core reset
reconnect $flop D $pix_reset
reconnect $flop RESET_B $core_reset

# Detect its rise
reconnect $inverter A $last_q
reconnect $inverter Y $last_n
reconnect $and_gate A $pix_reset
reconnect $and_gate B $last_n
reconnect $and_gate X $rise

# OR the rise into led_blank's next state
reconnect $or_gate A $old_d
reconnect $or_gate B $rise
reconnect $or_gate X $blank_next
reconnect $blank_flop D $blank_next

# Drop the wires of every touched net
set touched_nets [lsort -unique $touched_nets]
set wire_before 0.0
foreach net $touched_nets {
  set wire_before [expr { $wire_before + [wire_um $net] }]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "nets rerouted [llength $touched_nets]: [join [lmap net $touched_nets {$net getName}] { }]"

# Route them on the signal layers only
# TopMetal1 and TopMetal2 carry the power grid and must keep every shape.
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_pix_reset_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Tie the remaining spares down again
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Count the router's violations and the new wire
set violations [router_violations $drc_report]
set wire_after 0.0
foreach net $touched_nets {
  set wire_after [expr { $wire_after + [wire_um $net] }]
}
note [format "wire on the touched nets %.1f um before, %.1f um after, %+.1f um" \
  $wire_before $wire_after [expr { $wire_after - $wire_before }]]
note "router violations $violations"
note "antenna violations [check_antennas]"

timing_state after
set new_pins [concat $blank_pins [lmap pin {D RESET_B} {string cat [$flop getName] / $pin}] \
  [list [$inverter getName]/A [$and_gate getName]/B [$or_gate getName]/A [$or_gate getName]/B]]
pin_state after $new_pins
foreach pin $new_pins {
  report_checks -path_delay min_max -to $pin -format full_clock_expanded
}
close $report
if { $violations > 0 } {
  utl::error FLW 707 "The ECO left $violations router violations"
}

# Write the patched layout as the finish stage's input
# The constraints copy keeps its source's date, so it is dated now, for make.
write_def $::env(RESULTS_DIR)/6_1_fill.def
file copy -force $::env(TCON_ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file mtime $::env(RESULTS_DIR)/6_1_fill.sdc [clock seconds]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

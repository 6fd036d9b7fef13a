# Placed design report

# Load the placed design with the constraints under report
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TCON_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set full_report [expr { $::env(TCON_ROUTE_CHECK) == 1 }]

# Hold the test multiplexers off for the functional view of the flow's constraints
if { $::env(TCON_FUNC_VIEW) == 1 } {
  set_case_analysis 0 [get_ports test_mode]
}

# Write the placed DEF for the picture and the floorplan check
if { $full_report } {
  write_def $::env(TCON_PLACED_DEF)
}

# Report setup at the slow corner with placement parasitics
estimate_parasitics -placement
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_design_area

# Measure utilization: cells and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match CORE* [$master getType]] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# Route globally to judge congestion, without keeping the result
if { $full_report } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file [file rootname $::env(TCON_FIGURES)]_congestion.rpt
}

# Write the figures
set figures [open $::env(TCON_FIGURES) w]
puts $figures "constraints $::env(TCON_REPORT_SDC) test_mode_held_low $::env(TCON_FUNC_VIEW)"
puts $figures [format "wns_slow_ns %.3f" $wns]
puts $figures [format "tns_slow_ns %.3f" $tns]
puts $figures [format "core_area_um2 %.0f" $core_area]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "utilization_pct %.1f" $utilization]
close $figures
puts "Placed: WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns at slow, utilization [format %.1f $utilization]%"

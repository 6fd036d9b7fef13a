# ECO stage on the routed database, run in the layout tool (laypnr) by the stock flow's run target
#
# Reads 5_route.odb, times it on extracted parasitics in the flow mode at the slow and fast
# corners, and repairs what setup, hold and the slew and capacitance limits still miss with
# laypnr's repair_routed_timing, which resizes and buffers, routes the touched nets again,
# extracts again and takes back a round that makes things worse. It writes 6_1_fill.odb and
# 6_1_fill.sdc, which the stock finish stage takes as its input, and a summary to
# TCON_ECO_REPORT. With nothing to repair the database passes through unchanged.
#
# Variables: TCON_CONSTRAINTS_TCL (the project's constraints hook), TCON_ECO_SETUP_MARGIN and
# TCON_ECO_HOLD_MARGIN (slack to aim for, ns), TCON_ECO_LIMIT_MARGIN (share of a slew or
# capacitance limit to keep in hand), TCON_ECO_ROUNDS, TCON_ECO_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(TCON_CONSTRAINTS_TCL)
set_propagated_clock [all_clocks]

set setup_margin $::env(TCON_ECO_SETUP_MARGIN)
set hold_margin $::env(TCON_ECO_HOLD_MARGIN)
set limit_margin $::env(TCON_ECO_LIMIT_MARGIN)
set rounds $::env(TCON_ECO_ROUNDS)
set report_file $::env(TCON_ECO_REPORT)
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -droute_end_iter 64 -verbose 1]
set block [ord::get_db_block]

# Cells other than fillers, and the routed state, for the summary
proc logic_cells { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

# Worst slack of each scene, read from the timer's per-group report
proc scene_slack { scene delay } {
  sta::redirect_string_begin
  report_checks -path_delay $delay -scenes $scene -format slack_only
  set text [sta::redirect_string_end]
  set worst ""
  foreach line [split $text "\n"] {
    if { [regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack] } {
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst eq "" } {
    utl::error FLW 602 "no $delay slack read for scene $scene"
  }
  return $worst
}

# Pins over the slew, capacitance and fanout limits, or within the limit margin of a slew or
# capacitance limit, leaving out the output pads' board-side pins, which carry the board load and
# which the sign-off holds to the pads' delay tables instead. The sign-off's own extraction reads
# a few percent more capacitance than this one, so a pin near its limit here can be over it there.
proc limit_violations {} {
  global limit_margin
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 2000
  set text [sta::redirect_string_end]
  set count 0
  set kind ""
  foreach line [split $text "\n"] {
    if { [regexp {^max (slew|capacitance|fanout)} $line -> kind] } {
      continue
    }
    if { [llength $line] < 4 || ![string is double -strict [lindex $line 1]]
         || [string match *.u_cell/pad* [lindex $line 0]] } {
      continue
    }
    lassign $line pin limit value slack
    set margin [expr { $kind eq "fanout" ? 0.0 : $limit_margin * $limit }]
    if { $slack < $margin } {
      incr count
    }
  }
  return $count
}

# Extract and time; the figures go into the summary
proc timing_state { label } {
  global extract_args
  extract_parasitics {*}$extract_args -for_timing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set parts {}
  foreach scene {slow fast} {
    lappend parts "$scene setup [scene_slack $scene max] hold [scene_slack $scene min]"
  }
  set limits [limit_violations]
  set line [format "eco: %s: worst setup %.3f ns, hold %.3f ns (%s); %d pins over or near limits" \
    $label [expr { $setup * 1e9 }] [expr { $hold * 1e9 }] [join $parts ", "] $limits]
  puts $line
  return [list $line [expr { $setup * 1e9 }] [expr { $hold * 1e9 }] $limits]
}

set before [timing_state before]
set cells_before [logic_cells $block]

set setup_miss [expr { [lindex $before 1] < $setup_margin }]
set hold_miss [expr { [lindex $before 2] < $hold_margin }]
set limit_miss [expr { [lindex $before 3] > 0 }]
set lines [list [lindex $before 0]]

if { $setup_miss || $hold_miss || $limit_miss } {
  # Fillers leave no room for new cells; they are laid again after the repair
  remove_fillers
  set percent [expr { round($limit_margin * 100) }]
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args \
    -design_args [list -cap_margin $percent -slew_margin $percent]
  filler_placement $::env(FILL_CELLS)
  global_connect
  # check_placement stops the run on an illegal placement
  check_placement
  set wiring_faults [check_wiring]
  set after [timing_state after]
  lappend lines [lindex $after 0]
  lappend lines "eco: cells other than fillers: $cells_before before, [logic_cells $block] after"
  lappend lines "eco: placement legal, wiring faults $wiring_faults"
  if { $wiring_faults > 0 } {
    utl::error FLW 601 "ECO left $wiring_faults wiring faults"
  }
} else {
  lappend lines "eco: nothing to repair at setup margin $setup_margin ns, hold margin $hold_margin ns and limit margin $limit_margin; the database passes through unchanged"
}

set out [open $report_file w]
puts $out "# ECO stage on [file join $::env(RESULTS_DIR) 5_route.odb], flow mode, slow and fast corners, extracted parasitics"
puts $out "# setup margin $setup_margin ns, hold margin $hold_margin ns, limit margin $limit_margin, at most $rounds rounds"
foreach line $lines {
  puts $line
  puts $out $line
}
close $out

# The copy keeps its source's date, so it is dated now, ahead of the database, for make
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file mtime $::env(RESULTS_DIR)/6_1_fill.sdc [clock seconds]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
exit 0

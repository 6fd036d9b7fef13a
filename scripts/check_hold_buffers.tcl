# Hold buffer area

set limit_pct 8.0
set script_name check_hold_buffers

proc fail { message } {
  puts "$::script_name: $message"
  puts "$::script_name: FAIL"
  exit 1
}

# Find the routed database
# DESIGN_DB is an .odb of the layout flow, or a DEF read over the LEF files in LEF_FILES.
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr { [info exists ::env(BUILD)] ? $::env(BUILD) : "build" }]
set variant [expr { [info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) != "" ? $::env(LAYOUT_VARIANT) : "base" }]
set default_db [file join $root $build tcon/results/ihp-sg13g2/tcon/$variant/6_final.odb]
if { [info exists ::env(DESIGN_DB)] && $::env(DESIGN_DB) != "" } {
  set design_db $::env(DESIGN_DB)
} else {
  set design_db $default_db
}
if { ![file readable $design_db] } {
  fail "cannot read the routed database $design_db"
}

# Read it
puts "$script_name: reading $design_db"
if { [string match *.def $design_db] } {
  if { ![info exists ::env(LEF_FILES)] || [llength $::env(LEF_FILES)] == 0 } {
    fail "a DEF needs its LEF files in LEF_FILES"
  }
  foreach lef $::env(LEF_FILES) {
    if { [catch { read_lef $lef } message] } {
      fail "cannot read $lef: $message"
    }
  }
  set status [catch { read_def $design_db } message]
} else {
  set status [catch { read_db $design_db } message]
}
if { $status } {
  fail "cannot read $design_db: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "$design_db holds no design"
}
set units [$block getDefUnits]

# Sort the instances
# The synthesis script bars the delay cells, so every sg13g2_dlygate* in the layout was put in by a
# timing repair and is counted with the hold* buffers of repair_timing -hold. Fill and decap cells
# (CORE SPACER) are not standard-cell area.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set by_name 0
set by_master 0
set by_both 0
set masters {}
set other_delay {}
set other_named {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || $type == "CORE_SPACER" || $type == "CORE_WELLTAP" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  set name [$inst getName]
  set master_name [$master getName]
  set named [regexp {^hold[0-9]+$} $name]
  set delay [string match sg13g2_dlygate* $master_name]
  if { !$named && !$delay } {
    continue
  }
  incr hold_count
  set hold_area [expr { $hold_area + $area }]
  dict incr masters $master_name
  if { $named && $delay } {
    incr by_both
  } elseif { $named } {
    incr by_name
    if { ![regexp {^sg13g2_buf_} $master_name] } {
      lappend other_named "$name ($master_name)"
    }
  } else {
    incr by_master
    lappend other_delay $name
  }
}
puts [format "%s: %d standard cells, %.1f um^2 (fill and decap left out)" $script_name $cell_count $cell_area]
if { $cell_count == 0 || $cell_area <= 0.0 } {
  fail "no standard cells found in $design_db"
}

# Report what the repair inserted
puts [format "%s: hold buffers: %d named hold* with a delay-cell master, %d named hold* with another master, %d delay cells under other names" \
  $script_name $by_both $by_name $by_master]
foreach master_name [lsort [dict keys $masters]] {
  puts [format "%s:   %-24s %5d" $script_name $master_name [dict get $masters $master_name]]
}
if { [llength $other_delay] > 0 } {
  puts "$script_name: delay cells not named hold*: [lrange [lsort $other_delay] 0 9]"
}
if { [llength $other_named] > 0 } {
  puts "$script_name: hold* cells that are neither buffers nor delay cells: [lrange [lsort $other_named] 0 9]"
}
if { $hold_count == 0 } {
  puts "$script_name: no hold buffer found, by name or by master"
}

# Judge the share
set share [expr { 100.0 * $hold_area / $cell_area }]
puts [format "%s: hold buffer area %.1f um^2 of %.1f um^2 standard-cell area: %.3f%% (limit %.1f%%)" \
  $script_name $hold_area $cell_area $share $limit_pct]
if { $share >= $limit_pct } {
  fail [format "hold buffers take %.3f%% of the standard-cell area, not under %.1f%%" $share $limit_pct]
}
puts "$script_name: PASS"
exit 0

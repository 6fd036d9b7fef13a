# Timing of a speed grade

set script_name grade_timing

proc fail { message } {
  puts "$::script_name: $message"
  puts "$::script_name: FAIL"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

# Check the inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set classifier [file join $root scripts grade_classes.py]
set design_db [setting GRADE_DB]
set corner [setting GRADE_CORNER]
set mode [setting GRADE_MODE]
set period [setting GRADE_PERIOD]
set sdc_file [setting GRADE_SDC]
set spef_file [setting GRADE_SPEF]
set libs [concat [setting GRADE_LIBS]]
set out_dir [setting GRADE_OUT]
foreach file [concat $design_db $sdc_file $spef_file $libs $classifier] {
  if { ![file isfile $file] || ![file readable $file] } {
    fail "cannot read $file"
  }
}
if { ![string match *.odb $design_db] } {
  fail "$design_db is not a layout database (.odb)"
}
file mkdir $out_dir
set prefix [file join $out_dir $mode.$corner]
foreach suffix {paths.tsv worst.json worst.rpt} {
  file delete -force $prefix.$suffix
}

# Load one corner
puts "$script_name: $mode at $corner, clk $period ns, from $sdc_file"
foreach lib $libs {
  read_liberty $lib
}
read_db $design_db
read_spef $spef_file

# Check the annotation
# The extraction leaves out the nets from a pad cell to its bond pad and port, and a spare cell's
# open output has no wire, so only those may lack parasitics.
proc drives_nothing { name } {
  set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  if { [llength $pin] != 1 } {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  expr { [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 }
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "no counts of unannotated drivers in report_parasitic_annotation"
}
if { $partial > 0 } {
  fail "$partial drivers are only partly annotated from $spef_file, which may belong to another layout"
}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [string trim $line]
  if { [regexp {^Found } $pin] } {
    break
  }
  if { $pin ne {} && [string first / $pin] >= 0 && ![string match */pad $pin] && ![drives_nothing $pin] } {
    fail "driver $pin has no parasitics from $spef_file"
  }
}
puts "$script_name: $unannotated unannotated drivers, all ports, pad pins or open spare outputs"

# Read the mode behind the built tree
set ::clock_tree_built 1
read_sdc -mode $mode $sdc_file
set_mode $mode
set_propagated_clock [all_clocks]
if { $constraint_mode ne $mode } {
  fail "$sdc_file set constraint_mode $constraint_mode, not $mode"
}
set clk_period [get_property [get_clocks clk] period]
if { abs($clk_period - $period) > 1e-4 } {
  fail "clk has a period of $clk_period ns in $sdc_file, not $period"
}

# Find the clock pin of each register, once
proc launch_latency { pin delay } {
  global clock_pins
  if { [$pin is_top_level_port] } {
    return ""
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  if { ![info exists clock_pins($name)] } {
    set clock_pins($name) {}
    foreach inst_pin [get_pins -of_objects $inst] {
      if { [get_property $inst_pin is_register_clock] } {
        set clock_pins($name) $inst_pin
        break
      }
    }
  }
  if { $clock_pins($name) eq {} } {
    return ""
  }
  set arrival [get_property $clock_pins($name) arrival_${delay}_rise]
  if { ![string is double -strict $arrival] } {
    return ""
  }
  format %.4f $arrival
}

proc ns { seconds } {
  format %.4f [expr { $seconds * 1e9 }]
}

# Write the worst path of every endpoint
# The cell delay counts the arcs into each driver pin after the startpoint and the wire delay the
# arcs into each load pin, so the launch arc and the clock paths are in neither.
set tsv [open $prefix.paths.tsv w]
puts $tsv [join {mode corner period delay role group start end start_clock end_clock slack arrival required
  launch_latency capture_latency cell wire stages} \t]
set counts {}
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  dict set counts $delay [llength $ends]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set cell 0.0
    set wire 0.0
    set stages 0
    set previous {}
    foreach point [$end points] {
      set arrival [$point arrival]
      if { $previous ne {} } {
        if { [[$point pin] is_driver] } {
          set cell [expr { $cell + $arrival - $previous }]
          incr stages
        } else {
          set wire [expr { $wire + $arrival - $previous }]
        }
      }
      set previous $arrival
    }
    puts $tsv [join [list $mode $corner $period $delay [$end check_role] [$end path_group_name] \
      [get_full_name $start_pin] [get_full_name $end_pin] \
      [expr { $start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock] }] \
      [expr { $end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock] }] \
      [ns [$end slack]] [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
      [launch_latency $start_pin $delay] [ns [$end target_clk_delay]] [ns $cell] [ns $wire] $stages] \t]
  }
}
close $tsv
puts "$script_name: [dict get $counts max] setup and [dict get $counts min] hold endpoints in $prefix.paths.tsv"
if { [dict get $counts max] == 0 || [dict get $counts min] == 0 } {
  fail "no timed endpoint in $mode at $corner"
}

# Report the worst path of each class
# The classifier names the paths, so that the classes are defined in one place.
if { [catch { exec python3 $classifier worst $prefix.paths.tsv } worst] } {
  fail "the classifier failed on $prefix.paths.tsv: $worst"
}

proc pin_or_port { name } {
  set pattern [string map {\[ \\[ \] \\]} $name]
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $pattern]
  }
  if { [llength $pins] != 1 } {
    fail "[llength $pins] pins or ports named $name"
  }
  return $pins
}

set json [open $prefix.worst.json w]
set text [open $prefix.worst.rpt w]
puts $json "\["
set reported 0
foreach line [split [string trim $worst] \n] {
  lassign [split $line \t] class delay start end
  set paths "report_checks -path_delay $delay -from [pin_or_port $start] -to [pin_or_port $end]"
  with_output_to_variable report { {*}$paths -format json }
  if { ![regexp {"checks"} $report] } {
    fail "no path from $start to $end ($delay) for $class"
  }
  with_output_to_variable full { {*}$paths -format full_clock_expanded -fields {cap slew fanout} -digits 3 }
  puts $json [expr { $reported > 0 ? "," : "" }]
  puts $json "{\"class\": \"$class\", \"delay\": \"$delay\", \"report\": $report}"
  puts $text "### $class ($delay)"
  puts $text $full
  incr reported
}
puts $json "\]"
close $json
close $text
if { $reported == 0 } {
  fail "the classifier named no worst path"
}
puts "$script_name: $reported worst paths in $prefix.worst.json and $prefix.worst.rpt"
puts "$script_name: PASS"
exit 0

# SRAM clock against capture flops

set script_name check_clock_macros
set macro_count 11
set plan_lead 0.5

proc fail { message } {
  puts "$::script_name: $message"
  puts "$::script_name: FAIL"
  exit 1
}

proc input_file { variable default } {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    set path $::env($variable)
  } else {
    set path $default
  }
  if { ![file readable $path] } {
    fail "cannot read $path ($variable)"
  }
  return $path
}

# Find the inputs
# DESIGN_DB is an .odb of the layout flow, or a DEF read over the LEF files in LEF_FILES.
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr { [info exists ::env(BUILD)] ? $::env(BUILD) : "build" }]
set variant [expr { [info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) != "" ? $::env(LAYOUT_VARIANT) : "base" }]
set design_db [input_file DESIGN_DB [file join $root $build tcon/results/ihp-sg13g2/tcon/$variant/6_final.odb]]
set spef_file [input_file SPEF_FILE "[file rootname $design_db].spef"]
set sdc_file [input_file SDC_FILE [file join $root constraints/func.sdc]]
if { [info exists ::env(LIB_FILES)] && [llength $::env(LIB_FILES)] > 0 } {
  set lib_files $::env(LIB_FILES)
} else {
  set lib_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  foreach size {256x48 512x16 512x32 512x64} {
    lappend lib_files \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  }
}

# Read the slow corner's libraries
foreach lib $lib_files {
  if { ![file readable $lib] || [catch { read_liberty $lib } message] } {
    fail "cannot read the Liberty file $lib"
  }
}
puts "$script_name: read [llength $lib_files] Liberty files of the slow corner"

# Read the routed design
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

# Time the functional mode with the built tree
puts "$script_name: reading $sdc_file and $spef_file"
if { [catch { read_sdc $sdc_file } message] } {
  fail "cannot read $sdc_file: $message"
}
if { [llength [get_clocks -quiet clk]] != 1 } {
  fail "$sdc_file defines no clock clk"
}
set_propagated_clock [all_clocks]
if { [catch { read_spef $spef_file } message] } {
  fail "cannot read $spef_file: $message"
}

# Sort the registers
# Names are compared without escapes, which the database keeps and the timer may drop.
proc plain { name } {
  return [string map {\\ ""} $name]
}

set clk_flops {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set clk_flops [plain [get_full_name [$pin instance]]] $pin
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
puts "$script_name: [dict size $clk_flops] flops on the rising edge of clk, [dict size $registers] registers in all"
if { [dict size $clk_flops] == 0 } {
  fail "no flop is clocked by clk"
}

proc clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    fail "no clock arrives at [get_full_name $pin] (got '$arrival')"
  }
  return $arrival
}

# Walk from the read data to the first registers
# Buffers, delay cells and logic are crossed. A register, macro or port ends the walk, since only
# the first register after A_DOUT captures the read data.
proc capture_pins { macro } {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set name [plain [$inst getName]]
      if { [[$inst getMaster] getType] == "BLOCK" } {
        continue
      }
      if { [dict exists $::registers $name] } {
        lappend found [list $name [[$load getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Compare each macro with its capture flops
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [$inst findITerm A_CLK] != "NULL" } {
    dict set macros [$inst getName] $inst
  }
}
puts "$script_name: [dict size $macros] SRAM macros"
if { [dict size $macros] != $macro_count } {
  fail "found [dict size $macros] SRAM macros, not $macro_count"
}
puts [format "%s: %-48s %8s %6s %8s %8s %8s %8s" $script_name macro A_CLK flops earliest mean lead lead_mean]
set late {}
set short {}
set worst_lead 1e9
foreach name [lsort [dict keys $macros]] {
  set macro [dict get $macros $name]
  set clock_pin [get_pins -quiet $name/A_CLK]
  if { [llength $clock_pin] != 1 } {
    fail "the timer finds no pin $name/A_CLK"
  }
  set macro_arrival [clock_arrival $clock_pin]
  set arrivals {}
  set other {}
  foreach capture [capture_pins $macro] {
    lassign $capture flop pin
    if { $pin == "D" && [dict exists $clk_flops $flop] } {
      lappend arrivals [clock_arrival [dict get $clk_flops $flop]]
    } else {
      lappend other "$flop/$pin"
    }
  }
  if { [llength $other] > 0 } {
    puts "$script_name: $name: read data also reaches [llength $other] pins that are no clk flop data input, left out: [lrange $other 0 4]"
  }
  if { [llength $arrivals] == 0 } {
    fail "$name: no flop on clk captures the read data"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set lead [expr { $earliest - $macro_arrival }]
  set lead_mean [expr { $mean - $macro_arrival }]
  set worst_lead [expr { min($worst_lead, $lead) }]
  puts [format "%s: %-48s %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $script_name $name $macro_arrival \
    [llength $arrivals] $earliest $mean $lead $lead_mean]
  if { $lead < 0.0 } {
    lappend late $name
  } elseif { $lead < $plan_lead } {
    lappend short $name
  }
}

# Judge the leads
puts [format "%s: arrivals in ns at the slow corner, late (max) clock at both ends; lead = capture flop minus A_CLK" $script_name]
puts [format "%s: smallest lead %.3f ns; %d of %d macros lead their earliest capture flop by less than the planned %.1f ns" \
  $script_name $worst_lead [expr { [llength $short] + [llength $late] }] [dict size $macros] $plan_lead]
if { [llength $late] > 0 } {
  fail "[llength $late] macros are clocked later than their earliest capture flop: $late"
}
puts "$script_name: PASS"
exit 0

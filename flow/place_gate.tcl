# Placed design gate for continuous integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set failures {}

# Read the functional constraints and count the objects that they miss
tee -file $::env(TCON_GATE_LOG) [list read_sdc $::env(TCON_GATE_SDC)]
set log [open $::env(TCON_GATE_LOG)]
set text [read $log]
close $log
set unmatched [regexp -all -line {^\[?WARNING STA-\d+\]?.*(not found|matched no)} $text]
puts "gate: constraint lines that match nothing: $unmatched"
if { $unmatched > 0 } {
  lappend failures "constraints that match nothing"
}

# Check endpoints: every register and output constrained
# An output port that is the source of a forwarded clock is no endpoint of data.
tee -file $::env(TCON_GATE_LOG).setup { check_setup -verbose -unconstrained_endpoints }
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set log [open $::env(TCON_GATE_LOG).setup]
set findings 0
set in_list 0
foreach line [split [read $log] "\n"] {
  if { [regexp {^Warning: There are \d+ unconstrained endpoints} $line] } {
    set in_list 1
    continue
  }
  if { [regexp {^Warning} $line] } {
    set in_list 0
    incr findings
    puts "gate: $line"
    continue
  }
  set endpoint [string trim $line]
  if { $in_list && $endpoint ne "" && [lsearch -exact $clock_sources $endpoint] < 0 } {
    incr findings
    puts "gate: unconstrained endpoint $endpoint"
  }
}
close $log
puts "gate: check_setup findings: $findings"
if { $findings > 0 } {
  lappend failures "unconstrained endpoints or other check_setup findings"
}

# Check macros: placed, fixed, inside the core, R0 or MX, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
    lappend failures "macro $name is not fixed"
  }
  if { $orient ne "R0" && $orient ne "MX" } {
    lappend failures "macro $name has orientation $orient"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}
puts "gate: macros checked: [llength $boxes]"
if { [llength $boxes] != 11 } {
  lappend failures "expected 11 macros, found [llength $boxes]"
}

# Check supplies: every supply pin on its net, and each net in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
puts "gate: supply pins on no net: $unconnected"
if { $unconnected > 0 } {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "power grid of $net: $message"
  }
}

# Give the verdict
foreach failure $failures {
  puts "gate: FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "gate: FAILED ([llength $failures])"
  exit 1
}
puts "gate: PASSED"
exit 0

# Hand-off views of the routed chip, one corner a session

set corner $::env(TCON_VIEW_CORNER)
set views $::env(TCON_VIEWS_DIR)
set libs [concat $::env(TCON_VIEW_LIBS)]
set modes [concat $::env(TCON_VIEW_MODES)]

read_db $::env(RESULTS_DIR)/6_final.odb

# Take the via resistances from the technology LEF
# The flow's RC settings are saved in the database with Via1 to TopVia2 ten times lower, for its
# estimates. The sign-off extracts with the LEF's values.
set layer {}
set cut 0
set restored {}
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
  if { [regexp {^\s*(LAYER|END)\s+(\S+)} $line -> keyword layer] } {
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    lappend restored "$layer $ohms"
  }
}
close $lef
if { [llength $restored] < 7 } {
  error "views: only [llength $restored] via resistances in $::env(TECH_LEF)"
}
puts "views: via resistances (ohm) [join $restored {, }]"

# Write this corner's extraction rules
# The platform has one set of rules, the nominal one. As in the sign-off's max and min RC corners,
# slow and fast take every capacitance of it 12% higher and lower, and keep its resistance.
set scale $::env(TCON_VIEW_RC_SCALE)
set rules $::env(RCX_RULES)
if { $scale != 1.0 } {
  set nominal [open $rules]
  set rules $::env(OBJECTS_DIR)/views_$corner.rules
  set scaled [open $rules w]
  set section {}
  set rows 0
  foreach line [split [string trimright [read $nominal] \n] \n] {
    regexp {^Metal\s+\d+\s+(\S+)} $line -> section
    if { $section ne "RESOVER"
         && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
         && [string is double -strict $distance] } {
      set line "$distance [expr { $coupling * $scale }] [expr { $fringe * $scale }] $resistance"
      incr rows
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if { $rows == 0 } {
    error "views: no capacitance row found in $::env(RCX_RULES)"
  }
  puts "views: $rows capacitance rows scaled by $scale into $rules"
}

# Extract this corner's parasitics before any Liberty is read
# With the pad cells' Liberty loaded, the extraction puts up to 1.7 pF on each net between a bond
# pad and its pad cell (clk at the slow corner), which the sign-off's extraction leaves out.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $views/tcon_chip_$corner.spef
if { [llength $libs] == 0 } {
  exit 0
}

# Load one corner only, so that the timing view carries that corner's delays
foreach lib $libs {
  read_liberty $lib
}
read_spef $views/tcon_chip_$corner.spef

# Write the timing view from the functional constraints
# Port budgets follow the routed clock tree, as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(TCON_VIEW_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name tcon_chip_$corner $views/tcon_chip_$corner.lib
if { [llength $modes] == 0 } {
  exit 0
}

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/tcon_chip.lef
write_verilog $views/tcon_chip.v

# Write each mode's constraints as they apply to the routed chip
# A mode is read without a timing scene of its own, which write_sdc does not need. The first one
# replaces the functional constraints read above.
foreach mode $modes {
  read_sdc -mode $mode $::env(TCON_VIEW_SDC_DIR)/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $views/tcon_chip_$mode.sdc
}
exit 0

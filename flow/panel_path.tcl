# Panel output path figures

set corner $::env(TCON_PANEL_CORNER)
set figures_path $::env(TCON_PANEL_FIGURES)
set libs [concat $::env(TCON_PANEL_LIBS)]
set spef $::env(TCON_PANEL_SPEF)
set figures {}
file delete -force $figures_path

proc fail {message} {
  error "panel_path: $message"
}

proc figure {name value {note {}}} {
  global corner figures
  set line "$corner $name $value"
  if { $note ne {} } {
    append line " $note"
  }
  lappend figures $line
  puts "panel_path: $line"
}

# Check the inputs
foreach file [concat $::env(TCON_PANEL_ODB) $libs $spef $::env(TCON_PANEL_SDC)] {
  if { ![file isfile $file] || ![file readable $file] } {
    fail "cannot read $file"
  }
}
if { [llength $libs] == 0 } {
  fail "no Liberty file given for $corner"
}

# Load the layout and this corner's Liberty
read_db $::env(TCON_PANEL_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib $libs {
  read_liberty $lib
}

# Measure nets and walk the netlist

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc wire_um {net} {
  global dbu
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    fail "net [$net getName] has no routed wire"
  }
  expr { double([$wire getLength]) / $dbu }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_stop {inst} {
  set master [$inst getMaster]
  expr { [$master isSequential] || [$master isBlock] || [string match PAD* [$master getType]] }
}

# Walk back from an input pin through buffers, inverters, delay cells and the functional side of
# the test multiplexers, and return the first other cell and the nets passed
proc trace_back {iterm} {
  set nets {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      fail "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] is not connected"
    }
    lappend nets $net
    set inst [[driver_of $net] getInst]
    set inputs [signal_inputs $inst]
    if { [string match *u_test_ctrl.g_pad_share*.u_pad_mux.u_pad_mux [plain_name $inst]] } {
      set iterm [$inst findITerm A0]
    } elseif { ![is_stop $inst] && [llength $inputs] == 1 } {
      set iterm [lindex $inputs 0]
    } else {
      return [list $inst $nets]
    }
  }
}

# Collect the nets of a combinational cone, from cell inputs (backward) or outputs (forward),
# stopping at registers, macros and pads
proc cone {start_nets direction} {
  set seen [dict create]
  set queue $start_nets
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [is_stop $inst] } {
        continue
      }
      if { $direction eq "backward" && [$iterm isOutputSignal] } {
        foreach input [signal_inputs $inst] {
          lappend queue [$input getNet]
        }
      } elseif { $direction eq "forward" && [$iterm isInputSignal] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  dict keys $seen
}

proc wire_figures {name nets} {
  if { [llength $nets] == 0 } {
    fail "no nets found for $name"
  }
  set total 0.0
  set longest {}
  set longest_um -1.0
  foreach net $nets {
    set length [wire_um $net]
    set total [expr { $total + $length }]
    if { $length > $longest_um } {
      set longest_um $length
      set longest [plain_name $net]
    }
  }
  figure $name.nets [llength $nets]
  figure $name.total_um [format %.1f $total]
  figure $name.mean_um [format %.1f [expr { $total / [llength $nets] }]]
  figure $name.max_um [format %.1f $longest_um] net=$longest
}

proc location_figures {name insts} {
  global dbu
  if { [llength $insts] == 0 } {
    fail "no cells found for $name"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  figure $name.cells [llength $insts]
  foreach axis {x y} {
    set values [set ${axis}s]
    figure $name.${axis}_um [format %.1f [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
    if { [llength $values] > 1 } {
      figure $name.${axis}_min_um [format %.1f [tcl::mathfunc::min {*}$values]]
      figure $name.${axis}_max_um [format %.1f [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Find the panel RAM
set ram {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_core.u_compensate.u_panel_ram.* [plain_name $inst]] } {
    lappend ram $inst
  }
}
if { [llength $ram] != 1 } {
  fail "[llength $ram] SRAM macros under u_core.u_compensate.u_panel_ram, not one"
}
set ram [lindex $ram 0]
set ram_name [plain_name $ram]
puts "panel_path: panel RAM $ram_name ([[$ram getMaster] getName])"

# Find the panel FIFO's registers
set fifo {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [string match u_core.u_pnl_out.u_fifo.* [plain_name $inst]] } {
    lappend fifo $inst
  }
}
if { [llength $fifo] == 0 } {
  fail "no registers under u_core.u_pnl_out.u_fifo"
}

# Find each panel pad cell and the register or clock gate that drives it
set outputs {pnl_data[0] pnl_data[1] pnl_data[2] pnl_data[3] pnl_data[4] pnl_data[5] pnl_data[6]
  pnl_data[7] pnl_field[0] pnl_field[1] pnl_de pnl_hsync pnl_vsync}
set pad_cells {}
set output_registers {}
set output_nets {}
foreach port [concat $outputs pnl_clk] {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "no connected port $port"
  }
  set c2p {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match PAD_OUTPUT [[[$iterm getInst] getMaster] getType]] } {
      set c2p [[$iterm getInst] findITerm c2p]
    }
  }
  if { $c2p eq {} || $c2p eq "NULL" } {
    fail "no output pad cell with a c2p pin on port $port"
  }
  lappend pad_cells [$c2p getInst]
  lassign [trace_back $c2p] source nets
  set source_name [plain_name $source]
  if { $port eq "pnl_clk" } {
    if { ![string match u_core.u_pnl_out.u_pnl_clock_gate.* $source_name] } {
      fail "pnl_clk is driven from $source_name, not the panel clock gate"
    }
    set clock_nets $nets
    set clock_path_um 0.0
    foreach net $nets {
      set clock_path_um [expr { $clock_path_um + [wire_um $net] }]
    }
    continue
  }
  if { ![[$source getMaster] isSequential]
       || [string first u_core.u_pnl_out.$port\$ $source_name] != 0 } {
    fail "$port is driven from $source_name, not its output register in u_core.u_pnl_out"
  }
  dict set output_registers $port $source
  dict set output_nets $port $nets
}

# Report where the path lies
location_figures location.panel_ram [list $ram]
location_figures location.fifo_registers $fifo
location_figures location.output_registers [dict values $output_registers]
location_figures location.panel_pads $pad_cells

# Measure the wire into the panel RAM's data, address and control pins
# The pin figures take the net on each pin. The traced figures follow each pin back through
# buffers and delay cells to its first logic cell. A net's length is its whole route, with the
# branches to other loads, such as the other RAMs that share the host's write data.
set pin_nets [dict create data {} address {} control {}]
set traced_nets $pin_nets
set traced_pins {}
foreach iterm [$ram getITerms] {
  set pin [[$iterm getMTerm] getName]
  if { [regexp {^A_DIN\[} $pin] } {
    set group data
  } elseif { [regexp {^A_ADDR\[} $pin] } {
    set group address
  } elseif { $pin in {A_MEN A_WEN A_REN} } {
    set group control
  } else {
    continue
  }
  lassign [trace_back $iterm] source nets
  dict lappend pin_nets $group [lindex $nets 0]
  dict lappend traced_nets $group {*}$nets
  set traced_um 0.0
  foreach net $nets {
    set traced_um [expr { $traced_um + [wire_um $net] }]
  }
  lappend traced_pins [list $pin $traced_um [plain_name $source] [llength $nets]]
}
foreach kind {pin traced} {
  set all_nets {}
  dict for {group nets} [set ${kind}_nets] {
    set nets [lsort -unique $nets]
    wire_figures wire.ram_in_$kind.$group $nets
    lappend all_nets {*}$nets
  }
  wire_figures wire.ram_in_$kind.all [lsort -unique $all_nets]
}
lassign [lindex [lsort -real -decreasing -index 1 $traced_pins] 0] pin traced_um source count
figure wire.ram_in_traced.longest_pin_um [format %.1f $traced_um] "pin=$pin nets=$count from=$source"

# Measure the wire from the panel RAM's read data to its read registers
set read_data_nets {}
foreach iterm [$ram getITerms] {
  if { [regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
    lappend read_data_nets [$iterm getNet]
  }
}
wire_figures wire.ram_out $read_data_nets

# Measure the wire from compensate's registers to the FIFO's write side
# The compensated code reaches the FIFO from compensate's output registers. These are the nets
# downstream of a compensate register and upstream of a FIFO register's D pin.
set compensate_outputs {}
set fifo_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
       && [string match u_core.u_compensate.* [plain_name $inst]] } {
    set q [$inst findITerm Q]
    if { $q ne "NULL" && [$q getNet] ne "NULL" } {
      lappend compensate_outputs [$q getNet]
    }
  }
}
foreach inst $fifo {
  set d [$inst findITerm D]
  if { $d ne "NULL" && [$d getNet] ne "NULL" } {
    lappend fifo_inputs [$d getNet]
  }
}
set upstream [dict create]
foreach net [cone $fifo_inputs backward] {
  dict set upstream $net 1
}
set write_nets {}
foreach net [cone $compensate_outputs forward] {
  if { [dict exists $upstream $net] } {
    lappend write_nets $net
  }
}
wire_figures wire.compensate_to_fifo $write_nets

# Measure the wire from the FIFO's read side to the data and field output registers
# These are the nets both downstream of a FIFO register and upstream of an output register's D pin:
# memory words, read multiplexer, read pointer and empty flag.
set register_inputs {}
foreach port [dict keys $output_registers] {
  if { [string match pnl_data* $port] || [string match pnl_field* $port] } {
    set d [[dict get $output_registers $port] findITerm D]
    if { $d eq "NULL" || [$d getNet] eq "NULL" } {
      fail "output register of $port has no connected D pin"
    }
    lappend register_inputs [$d getNet]
  }
}
set fifo_outputs {}
foreach inst $fifo {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend fifo_outputs [$iterm getNet]
    }
  }
}
set upstream [dict create]
foreach net [cone $register_inputs backward] {
  dict set upstream $net 1
}
set read_nets {}
foreach net [cone $fifo_outputs forward] {
  if { [dict exists $upstream $net] } {
    lappend read_nets $net
  }
}
wire_figures wire.fifo_to_registers $read_nets

# Measure the wire from the output registers to the pad cells, one figure a pad and the sum
set pad_nets {}
dict for {port nets} $output_nets {
  set path_um 0.0
  foreach net $nets {
    set path_um [expr { $path_um + [wire_um $net] }]
  }
  figure wire.register_to_pad.${port}_um [format %.1f $path_um] nets=[llength $nets]
  lappend pad_nets {*}$nets
}
wire_figures wire.register_to_pad [lsort -unique $pad_nets]
figure wire.clock_gate_to_pad.pnl_clk_um [format %.1f $clock_path_um] nets=[llength $clock_nets]

# Read this corner's parasitics and the functional constraints
# The constraints are read in a mode of their own behind the built tree, as the hooks read theirs.
read_spef $spef
set ::clock_tree_built 1
read_sdc -mode func $::env(TCON_PANEL_SDC)
set_mode func
set_propagated_clock [all_clocks]
if { $constraint_mode ne "func" } {
  fail "$::env(TCON_PANEL_SDC) set constraint_mode $constraint_mode, not func"
}

# Check the annotation
# The sign-off extraction leaves out the nets from a pad cell to its bond pad and port, so only
# ports and pad pins may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "no counts of unannotated drivers in report_parasitic_annotation"
}
if { $partial > 0 } {
  fail "$partial drivers are only partly annotated from $spef, which may belong to another layout"
}
set core_unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [string trim $line]
  if { [regexp {^Found } $pin] } {
    break
  }
  if { $pin ne {} && [string first / $pin] >= 0 && ![string match */pad $pin] } {
    lappend core_unannotated $pin
  }
}
if { [llength $core_unannotated] > 0 } {
  fail "[llength $core_unannotated] drivers have no parasitics from $spef, such as\
    [lindex $core_unannotated 0]"
}
puts "panel_path: $unannotated unannotated drivers, all ports or pad pins"

# Report the worst setup paths into and out of the panel RAM
proc worst_setup {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $paths] == 0 } {
    fail "no constrained path for $name"
  }
  set path [lindex $paths 0]
  figure $name.setup_slack_ns [format %.3f [get_property $path slack]] \
    "from=[get_full_name [get_property $path startpoint]]\
     to=[get_full_name [get_property $path endpoint]]"
}

set ram_sta [sta::db_inst_to_sta $ram]
set function_pins {}
set all_input_pins {}
foreach pin [get_pins -of_objects $ram_sta -filter "direction == input"] {
  set pin_name [get_property $pin lib_pin_name]
  if { [regexp {^A_(DIN|ADDR)\[|^A_(MEN|WEN|REN)$} $pin_name] } {
    lappend function_pins $pin
  }
  lappend all_input_pins $pin
}
set read_pins [get_pins -of_objects $ram_sta -filter "direction == output"]
if { [llength $function_pins] != [llength $traced_pins] || [llength $read_pins] == 0 } {
  fail "[llength $function_pins] function inputs and [llength $read_pins] outputs on $ram_name"
}
worst_setup path.ram_in -to $function_pins
worst_setup path.ram_in_with_bist -to $all_input_pins
worst_setup path.ram_out -through $read_pins

# Time each output from the vid_clk port edge
# Arrivals carry the constraints' derates, 1.05 on late and 0.95 on early delays.
set clock_port [get_ports pnl_clk]
set clock_late [get_property $clock_port arrival_max_rise]
set clock_early [get_property $clock_port arrival_min_rise]
if { ![string is double -strict $clock_late] || ![string is double -strict $clock_early] } {
  fail "no vid_clk arrival at pnl_clk ($clock_early, $clock_late)"
}
figure delay.pnl_clk.late_ns [format %.3f $clock_late]
figure delay.pnl_clk.early_ns [format %.3f $clock_early]

set late_offsets {}
set early_offsets {}
set setup_worst {}
set hold_worst {}
foreach port $outputs {
  foreach side {max min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    if { [llength $paths] == 0 } {
      fail "no $side path to $port"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set register [sta::db_inst_to_sta [dict get $output_registers $port]]
    if { [string first "[get_full_name $register]/" $start] != 0 } {
      fail "the $side path to $port starts at $start, not at its output register"
    }
    if { [get_full_name [get_property $path endpoint_clock]] ne "pnl_clk" } {
      fail "$port is not timed against pnl_clk"
    }
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    if { $side eq "max" } {
      figure delay.$port.late_ns [format %.3f $arrival]
      figure slack.$port.setup_ns [format %.3f $slack]
      lappend late_offsets [expr { $arrival - $clock_late }]
      lappend setup_worst [list $slack $port]
    } else {
      figure delay.$port.early_ns [format %.3f $arrival]
      figure slack.$port.hold_ns [format %.3f $slack]
      lappend early_offsets [expr { $arrival - $clock_early }]
      lappend hold_worst [list $slack $port]
    }
  }
}

# Sum up the outputs against pnl_clk
foreach {side offsets} [list late $late_offsets early $early_offsets] {
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  figure skew.data_minus_pnl_clk.$side.min_ns [format %.3f $low]
  figure skew.data_minus_pnl_clk.$side.max_ns [format %.3f $high]
  figure skew.data_minus_pnl_clk.$side.spread_ns [format %.3f [expr { $high - $low }]]
}
lassign [lindex [lsort -real -index 0 $setup_worst] 0] slack port
figure slack.outputs.setup_worst_ns [format %.3f $slack] port=$port
lassign [lindex [lsort -real -index 0 $hold_worst] 0] slack port
figure slack.outputs.hold_worst_ns [format %.3f $slack] port=$port

# Write the figures
set file [open $figures_path.new w]
puts $file [join $figures \n]
close $file
file rename -force $figures_path.new $figures_path
puts "panel_path: [llength $figures] figures in $figures_path"
exit 0

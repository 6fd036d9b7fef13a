# Hand-off views of the routed chip, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(TCON_VIEW_CORNER)
set views $::env(TCON_VIEWS_DIR)

# Load one corner only, so that the timing view carries that corner's delays
foreach lib [concat $::env(TCON_VIEW_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(TCON_VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing view, and with the slow corner the abstract and the netlist
write_timing_model -library_name tcon_chip_$corner $views/tcon_chip_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/tcon_chip.lef
  write_verilog $views/tcon_chip.v
}
exit 0

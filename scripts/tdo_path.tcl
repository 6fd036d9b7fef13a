# TDO path of the routed chip at the slow corner

# Run with OpenSTA from the repository root:
#   TCON_NETLIST=<routed netlist> TCON_SPEF=<slow SPEF> sta -no_splash -exit scripts/tdo_path.tcl
foreach variable {TCON_NETLIST TCON_SPEF PDK_ROOT FLOW_HOME} {
  if { ![info exists ::env($variable)] } {
    error "tdo_path: $variable is not set"
  }
}
foreach file [list $::env(TCON_NETLIST) $::env(TCON_SPEF)] {
  if { ![file readable $file] } {
    error "tdo_path: cannot read $file"
  }
}

# Read the slow corner's views and the layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {256x48 512x16 512x32 512x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(TCON_NETLIST)
link_design tcon_chip
read_spef $::env(TCON_SPEF)

# Time the functional mode with the built tree
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# Report the data and enable paths to the pin
report_checks -to [get_ports jtag_tdo] -path_delay max -format full_clock_expanded -digits 3
report_checks -from [get_cells u_core.u_jtag_tap.jtag_tdo_en*] -to [get_ports jtag_tdo] \
  -path_delay max -format full_clock_expanded -digits 3

# Wulfenite-TCON constraints for layout

set constraint_mode flow

# Find the shared files, also where the flow reads a copy of this file
set constraint_dir [file dirname [info script]]
if {![file exists [file join $constraint_dir clocks.sdc]]} {
  set constraint_dir [file dirname $::env(TCON_SDC)]
}
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir io.sdc]

# Add the scan ports' hold on the shift clocks
# test_mode and scan enable are left free here. In shift the tester drives
# clk, vid_clk and spi_sclk with one waveform, so minimum delays on each let
# the flow repair hold from the scan inputs, scan enable and rst_n into every
# domain. Setup of these paths is signed off in shift and capture.
foreach clock {clk vid_clk spi_sclk} {
  set scan_in [get_ports {rst_n test_mode}]
  if {$clock ne "vid_clk"} {
    set scan_in [concat $scan_in [get_ports {vid_data[0] vid_data[1] vid_data[2] vid_data[3] vid_data[4] vid_data[5] vid_data[6] vid_data[7] vid_de}]]
  }
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay $scan_in
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports {pnl_data[*]}]
}

source [file join $constraint_dir crossings.sdc]

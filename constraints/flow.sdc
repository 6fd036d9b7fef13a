# Wulfenite-TCON constraints for layout

set constraint_mode flow

# Find the shared files, also where the flow reads a copy of this file
set constraint_dir [file dirname [info script]]
if {![file exists [file join $constraint_dir clocks.sdc]]} {
  set constraint_dir [file dirname $::env(TCON_SDC)]
}
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir io.sdc]

# Repair hold on the video inputs with 0.15 ns to spare
# These paths start at the vid_clk pad edge and end behind the whole vid_clk tree, and routing
# after repair took up to 0.017 ns more than the margin at the fast corner. The sign-off
# constraints keep the budget's own minimum of 0 ns.
set_input_delay -clock vid_clk -min -0.15 [get_ports {vid_data[*] vid_de vid_hsync vid_vsync}]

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
  set_input_delay -clock $clock -min 0.0 -add_delay $scan_in
  set_output_delay -clock $clock -min 0.0 -add_delay [get_ports {pnl_data[*]}]
}

# Add the SPI inputs' hold on the rising SCLK edge
# In function they are launched on the falling edge, half a period from the rising one, but in
# shift and capture the tester drives them against the rising edge, and their receive logic stands
# at the pads behind the whole spi_sclk tree.
set_input_delay -clock spi_sclk -min 0.0 -add_delay [get_ports {spi_cs_n spi_mosi}]

source [file join $constraint_dir crossings.sdc]

# Bound the test-only paths by the shift timing
# With test_mode free, scan enable, the TAP's scan_mode register and the reset
# bypass are otherwise timed as functional same-cycle paths, which repair
# would chase. All three switch only in scan, at the 40 ns tester period, with
# 16 ns of each port's budget outside. Hold stays checked, and the functional
# paths of these ports keep their own bounds. The SCE pins exist only once the
# flow has inserted scan.
set shift_period 40.0
set shift_port_ns 16.0
set scan_enable_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SCE"]
if {[llength $scan_enable_pins] > 0} {
  set_max_delay [expr {$shift_period - $shift_port_ns}] -from [get_ports vid_de] -to $scan_enable_pins
}
set scan_mode_register [get_cells u_core.u_jtag_tap.scan_mode*]
set reset_bypass [get_pins u_core.*.u_bypass/X]
set_max_delay $shift_period -from $scan_mode_register
set_max_delay [expr {$shift_period - $shift_port_ns}] -from [get_ports rst_n] -through $reset_bypass

# Bound scan_mode through the reset bypass by the shift period as well
# The crossing bound from the TAP's clock into clk names the same reset pins
# and would win over the line above.
set_max_delay $shift_period -from $scan_mode_register -through $reset_bypass -to [all_registers -async_pins]

# Bound the lockup latches into their scan inputs by half a shift period
# A lockup latch opens on the falling edge of its own clock and the next flop
# captures on the following rising edge of the common tester waveform. The
# functional periods here would pair unrelated edges of two clocks.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set_max_delay [expr {$shift_period / 2}] -from $lockups
}


# Wulfenite-TCON ports

# Set board loads and edges at the pads
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# Load TDO with 9.5 pF of board
# The kit characterises its tri-state pads up to 10 pF in all, their own 0.35 pF included.
set_load 9.5 [get_ports jtag_tdo]

source /opt/signoff/sdc.tcl
set test_timing [expr {$constraint_mode in {shift capture}}]

# Bound rst_n, which asserts asynchronously and is released through synchronizers
# In shift and capture it is a tester input like the others.
if {!$test_timing} {
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
}

# Drop the hold check of the asynchronous rst_n
# The layout flow keeps it, for the reset bypass in scan.
if {$constraint_mode in {func mbist tap}} {
  set_false_path -hold -from [get_ports rst_n]
}

# Port budgets of the mode
# In shift and capture every port but JTAG has 16 ns each way, against the
# clock of its interface as in function. In scan vid_data[7:0] carry scan_in,
# vid_de scan enable and pnl_data scan_out.
if {!$test_timing} {
  set video_in_ns 5.3
  set panel_out_ns 6.7
  set led_out_ns 30.0
  set spi_ns 45.0
} else {
  set video_in_ns 16.0
  set panel_out_ns 16.0
  set led_out_ns 16.0
  set spi_ns 16.0
}

# Video in, after vid_clk at its pad
# The budgets of interfaces whose clock comes in on a pad count from that pad's edge, so they
# take the clock alone; the tree's latency then counts against hold, which repair covers.
set video_in [get_ports {vid_data[*] vid_de vid_hsync vid_vsync}]
set_input_delay -clock vid_clk -max $video_in_ns $video_in
set_input_delay -clock vid_clk -min 0.0 $video_in

# Panel out, before the forwarded pnl_clk
set panel_out [get_ports {pnl_data[*] pnl_field[*] pnl_de pnl_hsync pnl_vsync}]
set_output_delay {*}[at_mean_arrival pnl_clk] -max $panel_out_ns $panel_out
set_output_delay {*}[at_mean_arrival pnl_clk] -min 0.0 $panel_out

# LED link, before the rising led_clk
set led_out [get_ports {led_data[*] led_latch}]
set_output_delay {*}[at_mean_arrival led_clk] -max $led_out_ns $led_out
set_output_delay {*}[at_mean_arrival led_clk] -min 0.0 $led_out

# SPI, a mode 0 slave
# The host changes spi_mosi on the falling SCLK edge and the chip samples it on the next rising one,
# so in function, MBIST and TAP the 45 ns budget counts from the falling edge and leaves 5 ns to the
# rising edge. A mode 0 host drives spi_cs_n like its data: it falls half a period before the first
# rising edge and rises half a period after the last one, both at the host's falling-edge time, so
# it is timed from the falling edge as well (recovery against the first rising edge, removal against
# the last). In shift and capture the tester drives both against the rising edge, as it drives every
# input there. The host samples MISO one full period after it changes on the rising edge.
set spi_in [get_ports {spi_cs_n spi_mosi}]
if {!$test_timing} {
  set_input_delay -clock spi_sclk -clock_fall -max $spi_ns $spi_in
  set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_in
} else {
  set_input_delay -clock spi_sclk -max $spi_ns $spi_in
  set_input_delay -clock spi_sclk -min 0.0 $spi_in
}
set_output_delay -clock spi_sclk -max $spi_ns [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Reset and test mode, from the tester on clk in shift and capture
if {$test_timing} {
  set_input_delay -clock clk -max 16.0 [get_ports {rst_n test_mode}]
  set_input_delay -clock clk -min 0.0 [get_ports {rst_n test_mode}]
}

# JTAG, 20 ns each way from the falling TCK, in every mode
# TDO changes on the falling edge and the host samples it on the next one.
set jtag_in [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -clock_fall -max 20.0 $jtag_in
set_input_delay -clock jtag_tck -clock_fall -min 0.0 $jtag_in
set_output_delay -clock jtag_tck -clock_fall -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# Wulfenite-TCON clocks

# Pick the periods of the mode
# In shift and capture the tester drives clk, vid_clk and spi_sclk at 25 MHz,
# with one waveform in shift.
if {$constraint_mode in {shift capture}} {
  set clk_period 40.0
  set vid_clk_period 40.0
  set spi_sclk_period 40.0
} else {
  set clk_period 8.333
  set vid_clk_period 13.333
  set spi_sclk_period 100.0
}
set jtag_tck_period 50.0

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# LED link clock, clk divided by 8 in a register and sent through its pad
create_generated_clock -name led_clk -source [get_ports clk] -divide_by 8 [get_ports led_clk]

# Video clock and the panel clock forwarded from it in phase
create_clock -name vid_clk -period $vid_clk_period [get_ports vid_clk]
create_generated_clock -name pnl_clk -source [get_ports vid_clk] -divide_by 1 [get_ports pnl_clk]

# SPI and JTAG clocks
create_clock -name spi_sclk -period $spi_sclk_period [get_ports spi_sclk]
create_clock -name jtag_tck -period $jtag_tck_period [get_ports jtag_tck]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

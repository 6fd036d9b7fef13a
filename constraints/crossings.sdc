# Wulfenite-TCON clock crossings and the LED link

set crossing_bound 8.333

# List the data and reset pins of a clock's registers
# Scan data and enable pins are left out, so that shift paths through the
# lockup latches keep their hold checks.
proc crossing_ends {clock} {
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_name $pin] ni {SCD SCE}} { lappend ends $pin }
  }
  concat $ends [all_registers -clock $clock -async_pins]
}

# Bound every register-to-register crossing by one clk period
# The four source clocks are asynchronous. Every crossing goes through a
# synchronizer or a held word, so its delay is bounded, not timed, and its hold
# check is dropped. The bounds are named by register, so that ports keep theirs
# (scan enable and rst_n in capture).
foreach {launch capture} {
  vid_clk clk
  clk vid_clk
  spi_sclk clk
  clk spi_sclk
  jtag_tck clk
  clk jtag_tck
} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock $launch] -to [crossing_ends $capture]
  set_false_path -hold -from [all_registers -clock $launch] -to [crossing_ends $capture]
}

# Bound the lockup latches into the next domain's scan inputs outside scan
# Scan enable is held low in these modes, so a lockup latch never feeds its
# flop, and the two clocks are asynchronous. The path is bounded like any other
# crossing instead of being timed as a half cycle between unrelated edges.
# Shift times it on the common tester waveform.
set lockups [get_cells -quiet scan_lockup_*]
if {$constraint_mode in {func mbist tap} && [llength $lockups] > 0} {
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# Bound spi_cs_n and jtag_trst_n into their clk synchronizers
# Both pins are timed against their own clocks (spi_sclk, jtag_tck) for the
# SPI and TAP logic. The clk side samples spi_cs_n to release the SPI hold,
# and MBIST samples jtag_trst_n as a stop request. Each input delay counts in
# the bound, which is that delay plus one clk period.
set_max_delay [expr {$spi_ns + $crossing_bound}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [crossing_ends clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [crossing_ends clk]
set_max_delay [expr {20.0 + $crossing_bound}] -ignore_clock_latency -from [get_ports jtag_trst_n] -to [crossing_ends clk]
set_false_path -hold -from [get_ports jtag_trst_n] -to [crossing_ends clk]

# Give LED data four clk cycles to the rising led_clk
# Data and latch change four clk cycles after led_clk rises, together with its
# fall, so they are launched half a led_clk period before the receiver samples.
# A testbench assertion in the LED link checks that phase.
set_multicycle_path 4 -setup -start -from [get_clocks clk] -to [get_clocks led_clk]

# Check LED hold against the rising led_clk half a period before the launch
# For the same reason the data never change near a rising led_clk, so the
# hold edge moves with the setup edge, four clk cycles on either side.
set_multicycle_path 7 -hold -start -from [get_clocks clk] -to [get_clocks led_clk]

# Wulfenite-TCON chip limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 32,000-instance estimate
cells = 64000

# 2% of the supply at 1.25 times the heavier workload's power, which is
# 1.6% at the simulated power because a static drop scales with current
[limits]
ir_drop_pct = 1.6

# No [routing] layer rule: that rule counts ports, and every chip port is a
# bond pad of the kit with its pin on TopMetal2, so it cannot state signal
# routing on Metal1 to Metal5 for this chip. The project measures those
# layers on the routed database itself.

# filled chip
[decks]
density = true

# clocks in functional operation, MBIST and TAP access
[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "mbist", "tap", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["vid_clk", "pnl_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist", "tap"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["led_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 66.664
uncertainty_ns = [0.05, 0.25]

# clocks in scan shift and capture at 25 MHz
[[timing.clock]]
name = ["led_clk"]
modes = ["shift", "capture"]
period_ns = 320.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# JTAG in every mode
[[timing.port]]
name = ["jtag_*"]
modes = ["func", "mbist", "tap", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# functional interfaces
[[timing.port]]
name = ["vid_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["pnl_*"]
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["led_*"]
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["spi_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# scan shift and capture on every other port
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# board load on TDO: the kit's tri-state pads are characterised up to
# 10 pF, which counts the pad's own 0.35 pF, so the board may add 9.5 pF
[[timing.port]]
name = ["jtag_tdo"]
modes = ["func", "mbist", "tap", "shift", "capture"]
load_ff = 9500.0

# board load on every other output
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "tap", "shift", "capture"]
load_ff = 10000.0

# outline set at RTL freeze from 56% core utilization with two MAC
# lanes (die 2468 um square); it never grows
[[goal]]
figure = "die_area_um2"
max = 6091024.0

# solver throughput: at most ceil(25/N) cycles a zone over 8 sweeps of
# 128 zones, plus 64 cycles of pipeline fill; (24 + N) / N equals
# ceil(25/N) for N = 2, 3, 4, 6 and 8
[[goal]]
figure = "solve_rate"
value = "bench_solve_cycles / 1024 - (24 + bench_mac_lanes) / bench_mac_lanes"
max = 0.0625

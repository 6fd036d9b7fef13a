# Wulfenite-TCON chip: views, corners, modes, macros, crossings and power

# Cell views with the pad ring's, as the layout flow reads them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# Corners, with the pads' Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Output pads into the board load
[[timing.macro_pin]]
name = ["*.g_16ma.u_cell/pad", "*.g_30ma.u_cell/pad", "u_pad_jtag_tdo.u_cell/pad"]
reason = "The output pads' Liberty capacitance limits (0.7 to 2.6 pF) lie below the board load that the specification sets (10 pF, and 9.5 pF on jtag_tdo), while their delay tables reach past it; each pad is held to its tables' range instead."

# Scan, added by the layout flow
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "Scan flops, chains and lockup latches are inserted and stitched by the layout flow. With test_mode low every test multiplexer selects the function, so the scan chains, scan enable and pnl_data pad sharing are compared in functional operation; shift and capture are tested by the project's scan simulation."

# Lockup latches
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "A lockup latch (sg13g2_dllrq_1) stands at every change of clock domain in a scan chain; the scan stitching inserts them."

# Clock-domain crossings and asynchronous inputs

# Test modes: every reset but the TAP's comes straight from rst_n
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In scan the reset bypass of every sync_reset takes rst_n straight from the pin, and the tester holds it steady around each shift and capture pulse; the recovery and removal checks of capture time it on clk."

# Reset: rst_n into the TAP's core-side bits
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_jtag_tap.scan_mode", "u_core.u_jtag_tap.start_pulse"]
reason = "Outside test mode rst_n clears the TAP's scan_mode and MBIST start bits asynchronously, so that a TAP that powers up in a random state cannot start MBIST. Their next value equals their reset value 0 on every falling TCK edge but the one in Update-IR or Update-DR that sets them, so a release of rst_n near a TCK edge leaves them at 0."

# Reset: rst_n into the SPI shift logic
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_spi_port.spi_hold"]
to = ["u_core.u_spi_port.*"]
reason = "The SPI shift logic is reset asynchronously while rst_n is low, spi_cs_n is high or the clk-side hold flag is set, and released by spi_cs_n falling with SCLK idle, so no SCLK edge meets the release; a synchronizer on spi_sclk would lose the first bits of the first frame."

# Reset: rst_n into its synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
gated_by = ["vid_de"]
reason = "rst_n asserts asynchronously and is released through a sync_reset in each of clk and vid_clk."

# Reset: the pixel-path reset bits into vid_clk
[[crossing]]
scheme = "reset"
from = ["u_core.pix_hold"]
gated_by = ["vid_de"]
reason = "The pixel-path reset level (CONTROL.PIX_RESET or the MBIST reset request) is held in one clk register, which resets the vid_clk side of the pixel path through its own sync_reset."

# JTAG TRST_N as an MBIST stop request
[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_core.u_mbist.u_stop_sync.stage1"]
gated_by = ["vid_de"]
reason = "A TAP reset asks MBIST to stop; the request is synchronized into clk."

# SPI chip select into clk
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_port.u_cs_n_sync.stage1"]
gated_by = ["vid_de"]
reason = "spi_cs_n high, synchronized into clk, clears the SPI hold flag after core reset."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_port.*"]
reason = "In the SPI logic spi_cs_n is the asynchronous frame reset and is timed against spi_sclk by its input delay: the host drives it with SCLK idle."

# Handshakes and Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_fifo.u_fifo.wr_gray", "u_core.u_pix_fifo.u_fifo.rd_gray", "u_core.u_pnl_out.u_fifo.wr_gray", "u_core.u_pnl_out.u_fifo.rd_gray"]
gated_by = ["vid_de"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-flop sync_bit."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.request_toggle", "u_core.u_spi_port.ack_toggle", "u_core.u_pnl_out.underflow_toggle", "u_core.u_pnl_out.underflow_seen"]
gated_by = ["vid_de"]
reason = "Toggle handshakes: SPI requests and acknowledges, and the panel underflow flag and its acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.start_pulse", "u_core.u_jtag_tap.stop_pulse", "u_core.u_mbist.done", "u_core.u_mbist.running"]
gated_by = ["vid_de"]
reason = "MBIST start and stop from the TAP, held for a TCK period, and MBIST done and running back into the TAP."

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_fifo.u_fifo.memory", "u_core.u_pnl_out.u_fifo.memory"]
reason = "FIFO words, read only after the synchronized write pointer shows them written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.request_we", "u_core.u_spi_port.request_addr", "u_core.u_spi_port.request_wdata"]
reason = "SPI request words, held from the request toggle until its acknowledge, and taken in clk when the synchronized toggle changes."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail", "u_core.u_mbist.fail_addr", "u_core.u_mbist.fail_macro"]
reason = "MBIST status, frozen while DONE is set, captured by the TAP only when its synchronized DONE is set."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_port.read_word"]
to = ["u_core.u_spi_port.shift_out"]
reason = "The read word is taken in clk at the address's last bit and held; the SPI side loads it eight dummy SCLK periods (800 ns at 10 MHz) later, which the frame format guarantees."

# Scan enable and lockup latches in capture
# The flow swaps every synchronizer stage for a scan flop, whose scan multiplexer selects on
# vid_de in test mode; the entries above name it under gated_by, and in function it is held
# low by test_mode.
[[crossing]]
scheme = "other"
from = ["vid_de"]
modes = ["capture"]
reason = "In capture vid_de is scan enable, which the tester holds steady from before the capture pulse of one domain until after it; it changes only between pulses, on the 40 ns tester period."

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["capture"]
reason = "A lockup latch at a change of clock domain in a chain feeds only the scan input of the next domain's first flop, which scan enable deselects during a capture pulse; it passes data in shift alone, where the clocks share one waveform."

# Static inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is tied low on the board and held high by the tester throughout scan."

# Power from the workload run by default; the MBIST run is judged too, and the own IR script
# takes the heavier of the two. Each run prints its window: the workload from the end of table
# loading to its last field, the MBIST run from the start of March C- to the status poll that
# sees DONE.
[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Wulfenite-TCON scan capture mode

set constraint_mode capture
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Hold scan entry: test_mode high and the TAP's scan_mode register set
# Scan enable (vid_de) and rst_n stay free, so that their paths to every scan
# enable and reset pin are timed. The tester pulses one clock domain at a time,
# so the crossings keep their functional bounds.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_core.u_jtag_tap.scan_mode*/Q]

source [file join $constraint_dir io.sdc]
source [file join $constraint_dir crossings.sdc]

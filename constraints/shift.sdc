# Wulfenite-TCON scan shift mode

set constraint_mode shift
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Hold scan entry: test_mode high and the TAP's scan_mode register set
# Every test multiplexer selects on both, so both are held.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins u_core.u_jtag_tap.scan_mode*/Q]

# Hold scan enable on, which vid_de carries in scan
set_case_analysis 1 [get_ports vid_de]

source [file join $constraint_dir io.sdc]
source [file join $constraint_dir crossings.sdc]

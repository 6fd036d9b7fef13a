# Wulfenite-TCON TAP access mode

set constraint_mode tap
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Hold the test multiplexers off, as the board ties test_mode low
# MBIST is left free, so both macro ports and the TAP's paths into the core
# are timed together.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraint_dir io.sdc]
source [file join $constraint_dir crossings.sdc]

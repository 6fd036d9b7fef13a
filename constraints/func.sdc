# Wulfenite-TCON functional mode

set constraint_mode func
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Hold the test multiplexers off, as the board ties test_mode low
set_case_analysis 0 [get_ports test_mode]

# Hold the macros' BIST ports idle
# MBIST is not running in this mode; its paths are timed in the mbist mode.
set_case_analysis 0 [get_pins *.u_macro/A_BIST_MEN]

source [file join $constraint_dir io.sdc]
source [file join $constraint_dir crossings.sdc]

# Wulfenite-TCON MBIST mode

set constraint_mode mbist
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir clocks.sdc]

# Hold the test multiplexers off, as the board ties test_mode low
set_case_analysis 0 [get_ports test_mode]

# Hold the macros' function ports idle
# MBIST blocks every table access and holds the pixel path and the solver in
# reset while it runs, so the macros see BIST accesses only.
set_case_analysis 0 [get_pins *.u_macro/A_MEN]

source [file join $constraint_dir io.sdc]
source [file join $constraint_dir crossings.sdc]

# Bad input for the clock-slew-limit own check: a clock-path slew limit
set_max_transition 0.3 -clock_path [all_clocks]

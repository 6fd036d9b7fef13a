# Bad input for the clock-slew-limit check: a clock-path slew limit split over two lines
set_max_transition 0.3 \
  -clock_path [all_clocks]

# Setup repair after placement

# Repair the functional paths, with test_mode held low by constraints.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

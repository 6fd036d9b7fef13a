# Wulfenite-TCON sign-off configuration
include = ["signoff/tcon.limits.toml", "signoff/tcon.chip.toml"]
design = "design.json"

# The run whose activity gives power: MBIST on all 11 macros, the heavier of the two (74.7 mW in
# its window against 42.6 mW for the functional workload in its window of active video), or
# test=workload in mode func for the comparison run
[vars]
power_workload = "test=mbist"
power_mode = "mbist"
# The layout's flow variant: base, or another one built from a copy of its routed database
layout_variant = "base"
# The build folder, which make passes as -D build=$BUILD
build = "build"

# Synthesis netlist, and the routed layout from the flow's results
[files]
synth = "$build/tcon/synth/tcon_chip.v"
def = "$build/tcon/results/ihp-sg13g2/tcon/$layout_variant/6_final.def"
gds = "$build/tcon/results/ihp-sg13g2/tcon/$layout_variant/6_final.gds"

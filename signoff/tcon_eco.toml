# Wulfenite-TCON release 1.2 sign-off: the pixel-reset blank made in metal
include = ["signoff/tcon.limits.toml", "signoff/tcon.chip.toml"]
design = "$build/eco/src/design.json"

# The patched sources and their synthesis lie in the build folder, which make passes as
# -D build=$BUILD
[vars]
power_workload = "test=mbist"
power_mode = "mbist"
build = "build"

# Synthesis of the patched RTL, and the layout that the ECO made from the base
[files]
synth = "$build/eco/synth/tcon_chip.v"
def = "$build/tcon/results/ihp-sg13g2/tcon/eco_pix_reset/6_final.def"
gds = "$build/tcon/results/ihp-sg13g2/tcon/eco_pix_reset/6_final.gds"

# Metal-only change of the signed-off base
[frozen]
start = "$build/tcon/results/ihp-sg13g2/tcon/base/6_final.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2 is a metal fix of the base layout in its spare cells: the cells, fill cells, pins and clock tree stay, and the power grid on TopMetal1 and TopMetal2 stays with its vias. Metal1 is not held here, because this check counts the Via1 cuts with Metal1 and the fix lands new Via1 cuts on the spare cells' pins. The project's mask check holds the Metal1 mask itself."

# The fix uses spare cells alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Port-quad partition after the metal-only change: doorbell packets are
# never aged either, made in metal and vias with the spare cells
include = ["signoff/rlu_quad.limits.toml", "signoff/rlu_quad.common.toml", "signoff/rlu_quad.modes.toml"]
name = "rlu_quad_metal"
design = "designs/rlu_quad_metal.json"

# The resynthesized netlist of the RTL with both patches, so that
# equivalence proves the edited layout against the new function
[files]
synth = "build/metal/rlu_quad/synth/synth.v"
def = "build/metal/rlu_quad/final/final.def"
gds = "build/metal/rlu_quad/final/final.gds"

# The ECO partition's final database as it goes to fabrication: its base
# layers, fill included, its pins and its outline stay. The edit rewires
# on Metal1 to Metal5 and their vias, so the two top metals, which carry
# the supply grid, and their vias are held too
[frozen]
start = "build/eco/rlu_quad/final/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO partition's masks below the metal are made, so the change may only rewire, and the four placements at the top take its abstract as it was signed off"

# No instance added, removed, resized or moved: the change uses only the
# spare cells that stand in the layout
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

# Workload power at 117.6 MHz, typical corner: 10% below release 1.3's
# partition
[[goal]]
figure = "power_mw"
max = 10.58

# Port-quad partition after the ECO: maintenance packets are never aged
include = ["signoff/rlu_quad.limits.toml", "signoff/rlu_quad.common.toml", "signoff/rlu_quad.modes.toml"]
name = "rlu_quad_eco"
design = "designs/rlu_quad_eco.json"

# The resynthesized netlist of the patched RTL, so that equivalence proves
# the ECO's layout against the new function
[files]
synth = "build/eco/rlu_quad/synth/synth.v"
def = "build/eco/rlu_quad/final/final.def"
gds = "build/eco/rlu_quad/final/final.gds"

[frozen]
start = "build/rlu_quad/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the four placements at the top take the partition's abstract as it was signed off, so its outline and pins must not move"

# Instances added, removed, resized and moved, under 2% of the frozen
# partition's 13,196 placed instances, its 145 spare cells left out (run 015)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 263

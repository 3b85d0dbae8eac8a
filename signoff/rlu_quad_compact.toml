# Port-quad partition of the compact derivative: the metal-only revision's
# RTL in a 2:1 outline sized for 70% utilization, a base-layer design of its
# own, signed off on its own before the compact top
include = ["signoff/rlu_quad_compact.limits.toml", "signoff/rlu_quad.common.toml", "signoff/rlu_quad.modes.toml"]
name = "rlu_quad_compact"
design = "designs/rlu_quad_compact.json"

# Synthesis of the RTL with both patches, the netlist that the layout was
# made from
[files]
synth = "build/compact/rlu_quad/synth/synth.v"
def = "build/compact/rlu_quad/final/final.def"
gds = "build/compact/rlu_quad/final/final.gds"

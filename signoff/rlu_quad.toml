# Port-quad partition, signed off on its own before the top
include = ["signoff/rlu_quad.limits.toml", "signoff/rlu_quad.common.toml", "signoff/rlu_quad.modes.toml"]
design = "designs/rlu_quad.json"

[files]
synth = "build/rlu_quad/synth/synth.v"
def = "build/rlu_quad/final/final.def"
gds = "build/rlu_quad/final/final.gds"

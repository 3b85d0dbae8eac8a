# Route lookup top level with the four hardened partitions
include = ["signoff/rlu_top.limits.toml", "signoff/rlu_top.sources.toml", "signoff/rlu_top.common.toml", "signoff/rlu_top.modes.toml"]
design = "designs/rlu_top.json"

[files]
synth = "build/rlu_top/synth/synth.v"
def = "build/rlu_top/final/final.def"
gds = "build/rlu_top/final/final.gds"

[[macro]]
name = "rlu_quad"
lef = "build/rlu_quad/views/rlu_quad.lef"
gds = "build/rlu_quad/final/final.gds"
lib = { slow = "build/rlu_quad/views/rlu_quad_slow.lib", typical = "build/rlu_quad/views/rlu_quad_typ.lib", fast = "build/rlu_quad/views/rlu_quad_fast.lib" }

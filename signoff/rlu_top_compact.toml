# Route lookup top level of the compact derivative, with the compact
# partition hardened in all four places
include = ["signoff/rlu_top_compact.limits.toml", "signoff/rlu_top_compact.sources.toml", "signoff/rlu_top.common.toml", "signoff/rlu_top.modes.toml"]
name = "rlu_top_compact"
design = "designs/rlu_top_compact.json"

[files]
synth = "build/compact/rlu_top/synth/synth.v"
def = "build/compact/rlu_top/final/final.def"
gds = "build/compact/rlu_top/final/final.gds"

[[macro]]
name = "rlu_quad"
lef = "build/compact/rlu_quad/views/rlu_quad.lef"
gds = "build/compact/rlu_quad/final/final.gds"
lib = { slow = "build/compact/rlu_quad/views/rlu_quad_slow.lib", typical = "build/compact/rlu_quad/views/rlu_quad_typ.lib", fast = "build/compact/rlu_quad/views/rlu_quad_fast.lib" }
report = "build/signoff/rlu_quad_compact/report.json"

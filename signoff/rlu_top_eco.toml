# Route lookup top level with the ECO partition in all four places
include = ["signoff/rlu_top.limits.toml", "signoff/rlu_top.sources.toml", "signoff/rlu_top.common.toml", "signoff/rlu_top.modes.toml"]
name = "rlu_top_eco"
design = "designs/rlu_top_eco.json"

# The top's own RTL and layout are those of the frozen design; only the
# partition's views and layout change
[files]
synth = "build/rlu_top/synth/synth.v"
def = "build/eco/rlu_top/final/final.def"
gds = "build/eco/rlu_top/final/final.gds"

[[macro]]
name = "rlu_quad"
lef = "build/eco/rlu_quad/views/rlu_quad.lef"
gds = "build/eco/rlu_quad/final/final.gds"
lib = { slow = "build/eco/rlu_quad/views/rlu_quad_slow.lib", typical = "build/eco/rlu_quad/views/rlu_quad_typ.lib", fast = "build/eco/rlu_quad/views/rlu_quad_fast.lib" }
report = "build/signoff/rlu_quad_eco/report.json"

# The top's layout is the frozen one: against its routed database before
# fill, nothing but the fill cells may differ
[frozen]
start = "build/eco/rlu_top/route.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO changes only the partition's inside, so every cell, wire and pin of the top stays as it was routed"

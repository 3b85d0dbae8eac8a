# Route lookup top level with the metal-only partition in all four places
include = ["signoff/rlu_top.limits.toml", "signoff/rlu_top.sources.toml", "signoff/rlu_top.common.toml", "signoff/rlu_top.modes.toml"]
name = "rlu_top_metal"
design = "designs/rlu_top_metal.json"

# The top's own RTL and layout are those of the frozen design; only the
# partition's views and layout change
[files]
synth = "build/rlu_top/synth/synth.v"
def = "build/metal/rlu_top/final/final.def"
gds = "build/metal/rlu_top/final/final.gds"

[[macro]]
name = "rlu_quad"
lef = "build/metal/rlu_quad/views/rlu_quad.lef"
gds = "build/metal/rlu_quad/final/final.gds"
lib = { slow = "build/metal/rlu_quad/views/rlu_quad_slow.lib", typical = "build/metal/rlu_quad/views/rlu_quad_typ.lib", fast = "build/metal/rlu_quad/views/rlu_quad_fast.lib" }
report = "build/signoff/rlu_quad_metal/report.json"

# The top's layout is the base design's, laid out with this release's
# partition: against its routed database before fill, nothing but the fill
# cells may differ
[frozen]
start = "build/eco/rlu_top/route.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the metal-only change is inside the partition, so every cell, wire and pin of the top stays as it was routed"

# Workload power at 117.6 MHz, typical corner: 10% below release 1.3's
# top with its four partitions
[[goal]]
figure = "power_mw"
max = 64.8

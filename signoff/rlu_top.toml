# Route lookup top level with the four hardened partitions
include = "signoff/rlu_top.limits.toml"
design = "designs/rlu_top.json"

[files]
synth = "build/rlu_top/synth/synth.v"
def = "build/rlu_top/final/final.def"
gds = "build/rlu_top/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "rlu_quad"
lef = "build/rlu_quad/views/rlu_quad.lef"
gds = "build/rlu_quad/final/final.gds"
lib = { slow = "build/rlu_quad/views/rlu_quad_slow.lib", typical = "build/rlu_quad/views/rlu_quad_typ.lib", fast = "build/rlu_quad/views/rlu_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

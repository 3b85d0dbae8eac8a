# Port-quad partition, signed off on its own before the top
include = "signoff/rlu_quad.limits.toml"
design = "designs/rlu_quad.json"

[files]
synth = "build/rlu_quad/synth/synth.v"
def = "build/rlu_quad/final/final.def"
gds = "build/rlu_quad/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_quad.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Modes at 117.6 MHz

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_quad.shift.sdc"]

# Modes at 117.6 MHz

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_top.shift.sdc"]

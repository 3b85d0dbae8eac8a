# Modes of the 130 MHz grade, whose function mode sets the core clock
# before it reads the 117.6 MHz constraints

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_top_130.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_top.shift.sdc"]

# Modes of the 130 MHz grade, whose function mode sets the core clock
# before it reads the 117.6 MHz constraints

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_quad_130.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_quad.shift.sdc"]

# Lookup request and grant, the one-cycle path to the level-0 SRAM. The
# request's outside share follows the period, so that the partition keeps
# the same time inside at either clock
[[timing.port]]
name = "lkq*"
input_ns = [0.0, 5.8]
output_ns = [0.0, 6.3]
driver = "sg13g2_buf_4"
load_ff = 10

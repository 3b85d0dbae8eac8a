# Modes at 117.6 MHz, and the port budget that follows the period

[[mode]]
name = "func"
sdc = ["flow/sdc/rlu_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rlu_quad.shift.sdc"]

# Lookup request and grant, the one-cycle path to the level-0 SRAM. The
# request's outside share follows the period, so that the partition keeps
# the same time inside at either clock
[[timing.port]]
name = "lkq*"
input_ns = [0.0, 5.8]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_4"
load_ff = 10

# Route lookup top level, compact derivative, with the four compact
# partitions as hardened blocks
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.006
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# West: port-quad header interfaces
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# East: dequeue interfaces to the output scheduler
[[timing.port]]
name = "deq*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# East: discard interfaces to the buffer manager
[[timing.port]]
name = "dsc*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# North in, south out: packet buffer read bus
[[timing.port]]
name = "rbus*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# South-east corner: AXI4-Lite register port on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained lookup rate of the workload run, lookups per cycle of clk
[[goal]]
figure = "bench_lookup_rate"
min = 1.8

# Outline of the derivative: 1.25:1 with channels of at most 40 um, at
# least 20% below the frozen top's 6,617,101 um2
[[goal]]
figure = "die_area_um2"
max = 5250000

# Workload power at 117.6 MHz, typical corner, with the four
# partitions: at most release 1.4's target for the metal-only revision
[[goal]]
figure = "power_mw"
max = 64.8

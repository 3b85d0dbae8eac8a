# Route lookup top level, 130 MHz speed grade: the core clock 10.5% above
# 117.6 MHz and the AXI4-Lite clock at half of it. The port budgets stay
# in nanoseconds, because the logic and wires outside the ports do not get
# faster with the clock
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
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.384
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

# Outline fixed at RTL freeze: 2300.80 x 2876.00 um, 1.25:1, set by the
# partition column with channels of at most 40 um
[[goal]]
figure = "die_area_um2"
min = 6617000
max = 6617200

# Port-quad partition, 130 MHz speed grade: the core clock 10.5% above
# 117.6 MHz, with every other limit as at 117.6 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 1360.80 x 680.40 um, 2:1, sized for 53%
# starting utilization
[[goal]]
figure = "die_area_um2"
min = 925800
max = 925900

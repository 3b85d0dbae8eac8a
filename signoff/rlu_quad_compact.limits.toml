# Port-quad partition, compact derivative: the function of the metal-only
# revision in a smaller 2:1 outline, placed four times in the compact top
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
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline of the derivative: 2:1, sized for about 70% utilization, at
# least 22% below the frozen partition's 925,888 um2
[[goal]]
figure = "die_area_um2"
max = 720000

# Workload power at 117.6 MHz, typical corner: at most release 1.4's
# target for the metal-only revision
[[goal]]
figure = "power_mw"
max = 10.58

kind = "block"
kit  = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 1,599.20 x 1,248.50 um at 53% utilization
[[goal]]
figure = "die_area_um2"
max    = 1997000

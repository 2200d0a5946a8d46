kind = "block"
kit  = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.2

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name      = ["ch_*"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name       = ["ring_rx_*", "ring_tx_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_sustained_mchip_s"
min    = 384

# Outline at RTL freeze: 3,518.40 x 2,817.00 um around four partitions
[[goal]]
figure = "die_area_um2"
max    = 9912000

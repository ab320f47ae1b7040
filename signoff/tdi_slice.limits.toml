# tdi_slice: the hardened partition, four copies under surcoat_tdi
kind = "block"
kit = "ihp-sg13g2"

# planned 17,000 cells; ceiling twice that, since synthesis settings alone move the count by half
cells = 34000

[limits]
# 2% per rail at 1.25 times the heavier workload is 1.6% at 1.0 times, shared 0.4% here and 1.2% at the top
ir_drop_pct = 0.4

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 9.523
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# RTL frozen: the outline that 56% utilization gives (die 1,882.56 x 1,353.24 um); the die may not grow
[[goal]]
figure = "die_area_um2"
max = 2548000

# Glaucodot-RAKE carrier partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.3578
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# Footprint at the specification's 62% utilization, from the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 2350000

# Glaucodot-RAKE top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks: the functional three, and the scan clock that replaces them in shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.3578
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 25.4313
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# Port budgets by interface
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 11.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_ready"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput: four chip-code products per finger per clk_core cycle
[[goal]]
figure = "products_per_finger_cycle"
value = "bench_products_per_cycle / (4 * bench_fingers_per_carrier)"
min = 3.98

# Outline: an L of at most 7 mm2 whose notch is a fifth of its bounding box
[[goal]]
figure = "die_area_um2"
max = 8750000

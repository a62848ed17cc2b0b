kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk_fold"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = "clk_step"
modes = ["func"]
period_ns = 3.3332
uncertainty_ns = [0.008, 0.1]
optional = true

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at 56% utilization (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 9300

# Speed grade 1.333 GHz: clk_fold 0.75 ns; macro power for IR scaled with the clock

kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.34

[[timing.clock]]
name = "clk_fold"
modes = ["func"]
period_ns = 0.75
uncertainty_ns = [0.008, 0.0225]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.5
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "clk_step"
modes = ["func"]
period_ns = 3.0
uncertainty_ns = [0.008, 0.09]
optional = true

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at 56% utilization, as in the 1.2 GHz grade
[[goal]]
figure = "die_area_um2"
max = 9300

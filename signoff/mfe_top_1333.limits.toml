# Speed grade 1.333 GHz: clk_fold 0.75 ns; macro power for IR scaled with the clock

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 2.23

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

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "align"
modes = ["func"]
input_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_ops_per_step"
min = 32

[[goal]]
figure = "bench_read_latency_steps"
max = 3

# Outline of four channels in a row behind the south strip, as in the 1.2 GHz grade
[[goal]]
figure = "die_area_um2"
max = 62700

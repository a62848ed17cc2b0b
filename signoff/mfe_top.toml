include = "signoff/mfe_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfe_top.shift.sdc"]

[files]
synth = "build/synth/mfe_top/synth.v"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_fold"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

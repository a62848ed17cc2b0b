include = "signoff/mfe_channel.limits.toml"
design = "designs/mfe_channel.json"

[[mode]]
name = "func"
sdc = ["constraints/mfe_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfe_channel.shift.sdc"]

[files]
synth = "build/synth/mfe_channel/synth.v"
def = "build/flow/mfe_channel/handoff/mfe_channel.def"
gds = "build/flow/mfe_channel/handoff/mfe_channel.gds"

[[timing.port]]
name = "step_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "read_*"
modes = ["func"]
output_ns = [0.0, 0.38]
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "align"
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_fold"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The schedule store SRAM of the top, needed by the bench that runs the channel in place
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The channel's own bench, driving the step bundles and checking the results at every fold edge
[[extra_bench]]
top = "mfe_channel_tb"
files = ["tb/mfe_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=traffic +seed=1",
  "+test=reset +seed=2",
  "+test=align +seed=3",
  "+test=stress +seed=4",
  "+test=mixed +seed=5 +scan=0",
  # Offers a valid bundle at restart + 8, which the channel must ignore, and at restart + 12
  "+test=first +seed=6"
]

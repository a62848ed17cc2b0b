include = "signoff/mfe_top.limits.toml"
design = "designs/mfe_top_eco4.json"

[[mode]]
name = "func"
sdc = ["constraints/mfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfe_top.shift.sdc"]

[files]
synth = "build/synth/mfe_top_eco4/synth.v"
def = "build/flow/mfe_top_eco4/9_final.def"
gds = "build/flow/mfe_top_eco4/mfe_top.gds"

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

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "mfe_channel"
lef = "build/flow/mfe_channel_eco4/handoff/mfe_channel.lef"
gds = "build/flow/mfe_channel_eco4/handoff/mfe_channel.gds"
report = "build/signoff/mfe_channel_eco4/report.json"
lib = { slow = "build/flow/mfe_channel_eco4/handoff/mfe_channel_slow.lib", typical = "build/flow/mfe_channel_eco4/handoff/mfe_channel_typical.lib", fast = "build/flow/mfe_channel_eco4/handoff/mfe_channel_fast.lib" }

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by place after global placement"

# ECO 4 against release 1.1's routed ECO 1 databases
[frozen]
start = "build/flow/mfe_top_eco1/9_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
# The cone gates of ECO 1 that ECO 4's cones replace
except = ["eco1_cell_5", "eco1_cell_7", "eco1_cell_9", "eco1_cell_10"]
reason = "ECO 4 replaces only the cones of logic_reset and warn, whose next state the stage-1 hold term changes"

# ECO 4 targets: no more cells than the patch's synthesized cones need, and none moved
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

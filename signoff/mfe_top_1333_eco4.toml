include = "signoff/mfe_top_1333.limits.toml"
design = "designs/mfe_top_1333_eco4.json"

[[mode]]
name = "func"
sdc = ["constraints/mfe_top.func.sdc"]
vars = { MFE_GRADE = "1333" }

[[mode]]
name = "shift"
sdc = ["constraints/mfe_top.shift.sdc"]
vars = { MFE_GRADE = "1333" }

[files]
synth = "build/synth_1333/mfe_top_eco4/synth.v"
def = "build/flow_1333/mfe_top_eco4/9_final.def"
gds = "build/flow_1333/mfe_top_eco4/mfe_top.gds"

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
lef = "build/flow_1333/mfe_channel_eco4/handoff/mfe_channel.lef"
gds = "build/flow_1333/mfe_channel_eco4/handoff/mfe_channel.gds"
report = "build/signoff/mfe_channel_1333_eco4/report.json"
lib = { slow = "build/flow_1333/mfe_channel_eco4/handoff/mfe_channel_slow.lib", typical = "build/flow_1333/mfe_channel_eco4/handoff/mfe_channel_typical.lib", fast = "build/flow_1333/mfe_channel_eco4/handoff/mfe_channel_fast.lib" }

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by place after global placement"

# ECO 4 against release 1.3's routed ECO 2 databases: metal and vias only
[frozen]
start = "build/flow_1333/mfe_top_eco2/9_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "ECO 4 builds the stage-1 hold term from spare cells of release 1.3 and changes only metal and vias"

# ECO 4 targets: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

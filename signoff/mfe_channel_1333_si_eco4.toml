include = "signoff/mfe_channel_1333_si.limits.toml"
design = "designs/mfe_channel_1333_si_eco4.json"

[[mode]]
name = "func"
sdc = ["constraints/mfe_channel.func.sdc"]
vars = { MFE_GRADE = "1333" }

[[mode]]
name = "shift"
sdc = ["constraints/mfe_channel.shift.sdc"]
vars = { MFE_GRADE = "1333" }

[files]
synth = "build/synth_1333_lp/mfe_channel_eco4/synth.v"
def = "build/flow_1333_si/mfe_channel_eco4/handoff/mfe_channel.def"
gds = "build/flow_1333_si/mfe_channel_eco4/handoff/mfe_channel.gds"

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
input_ns = [0.0, 0.45]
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

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = [
  "step_desc[23]", "step_desc[24]", "step_desc[25]", "step_desc[26]", "step_desc[27]", "step_desc[28]",
  "step_desc[29]", "step_desc[30]", "step_desc[31]", "step_desc[55]", "step_desc[56]", "step_desc[57]",
  "step_desc[58]", "step_desc[59]", "step_desc[60]", "step_desc[61]", "step_desc[62]", "step_desc[63]",
  "step_desc[87]", "step_desc[88]", "step_desc[89]", "step_desc[90]", "step_desc[91]", "step_desc[92]",
  "step_desc[93]", "step_desc[94]", "step_desc[95]", "step_desc[119]", "step_desc[120]", "step_desc[121]",
  "step_desc[122]", "step_desc[123]", "step_desc[124]", "step_desc[125]", "step_desc[126]", "step_desc[127]",
  "step_desc[151]", "step_desc[152]", "step_desc[153]", "step_desc[154]", "step_desc[155]", "step_desc[156]",
  "step_desc[157]", "step_desc[158]", "step_desc[159]", "step_desc[183]", "step_desc[184]", "step_desc[185]",
  "step_desc[186]", "step_desc[187]", "step_desc[188]", "step_desc[189]", "step_desc[190]", "step_desc[191]",
  "step_desc[215]", "step_desc[216]", "step_desc[217]", "step_desc[218]", "step_desc[219]", "step_desc[220]",
  "step_desc[221]", "step_desc[222]", "step_desc[223]", "step_desc[247]", "step_desc[248]", "step_desc[249]",
  "step_desc[250]", "step_desc[251]", "step_desc[252]", "step_desc[253]", "step_desc[254]", "step_desc[255]",
]
reason = "bits 31 to 23 of every descriptor are reserved and ignored, so the channel does not capture them"

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by place after global placement"

# ECO 4 against release 1.5's routed databases: metal and vias only
# Release 1.5 keeps release 1.3's outline, pins and pin order, so ECO 4 keeps them too.
[frozen]
start = "build/flow_1333_si/mfe_channel/handoff/mfe_channel.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "ECO 4 builds the stage-1 hold term from spare cells of release 1.5 and changes only metal and vias"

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

# Power and area recovery of the 1.333 GHz grade: the grade's limits, and goals
# set against release 1.3 (167.9 mW for the whole block in the top's workload
# run at 0.75 ns, four channels included; 5,570 um2 of the top's own cells)

include = "signoff/mfe_top_1333.limits.toml"

# Four channels at 33.5 mW, and about a tenth of the top's own 25.1 mW
[[goal]]
figure = "power_mw"
max = 156.5

# The top's own standard cells, about a tenth fewer: most of the repair of
# slew and capacitance on the nets between the south strip and the channels
[[goal]]
figure = "cell_area_um2"
max = 5000

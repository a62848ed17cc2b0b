# Power recovery of the 1.333 GHz grade: the grade's limits, and a power goal
# set against release 1.3 (35.7 mW in the channel's workload run at 0.75 ns,
# of which 13.4 mW is the four banks' stated macro power)

include = "signoff/mfe_channel_1333.limits.toml"

# About a tenth of the channel's logic power (22.3 mW) recovered
[[goal]]
figure = "power_mw"
max = 33.5

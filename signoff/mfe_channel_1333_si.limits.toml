# Crosstalk protection of the recovered 1.333 GHz grade: the recovered
# grade's limits and goals, unchanged

include = "signoff/mfe_channel_1333_lp.limits.toml"

# Crosstalk protection of the recovered 1.333 GHz grade: the recovered
# grade's limits and goals, unchanged (power of the whole block and the
# top's own cell area), so that the protection is paid for within them

include = "signoff/mfe_top_1333_lp.limits.toml"

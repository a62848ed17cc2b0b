# Tool bindings

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

include $(sort $(wildcard tools/mk/*.mk))

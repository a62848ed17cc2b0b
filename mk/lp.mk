# Release 1.4: power and area recovery of the 1.333 GHz grade
#
# ECO 3's RTL (ECO 1, ECO 2 and the SRAM clock gates) laid out anew from
# synthesis, at 750 ps, in release 1.3's outline with its pins and pin order.
# The settings files source the grade's.

LP_SYNTH := $(BUILD)/synth_$(GRADE)_lp
LP_FLOW := $(BUILD)/flow_$(GRADE)_lp
LP_HANDOFF := $(BUILD)/handoff_$(GRADE)_lp
lp_settings = THREADS=$(GRADE_THREADS) MFE_GRADE=$(GRADE) SYNTH_RTL=$(ECO3_DIR)/rtl SYNTH_BUILD=$(LP_SYNTH) FLOW_BUILD=$(LP_FLOW) \
  FLOW_CONFIG_NAME=grade_$(GRADE)_lp FLOW_CONFIG_BASE=grade_$(GRADE) SPARE_STAGE=4_spares \
  ROUTE_SETTINGS_NAME=route_settings_$(GRADE)_lp ROUTE_SETTINGS_BASE=route_settings_$(GRADE) HANDOFF=$(LP_HANDOFF)

.PHONY: layout-lp place-channel-lp place-top-lp

# Build both levels to GDS and their hand-off views
layout-lp: eco3-rtl
	$(MAKE) --no-print-directory layout $(lp_settings)

# Stop at placement, to judge a change there
place-channel-lp: eco3-rtl
	$(MAKE) --no-print-directory synth-channel place-channel $(lp_settings)

place-top-lp: eco3-rtl
	$(MAKE) --no-print-directory synth-top place-top $(lp_settings)

# Project checks and hand-off checks, with the grade's rules
LP_CHECKS := $(BUILD)/checks_$(GRADE)_lp
LP_FLAT := $(BUILD)/flat_$(GRADE)_lp
lp_checks_settings = $(lp_settings) CHECKS_FLOW=$(LP_FLOW) CHECKS_SYNTH=$(LP_SYNTH) CHECKS_BUILD=$(LP_CHECKS) \
  XPROP_RTL="$$(echo $(ECO3_DIR)/rtl/*.sv) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv"
lp_flat_settings = $(lp_settings) FLAT_BUILD=$(LP_FLAT) FLAT_TOP_FINAL=$(LP_FLOW)/mfe_top/9_final \
  FLAT_CHANNEL_FINAL=$(LP_FLOW)/mfe_channel/handoff/mfe_channel FLAT_CHANNEL_LEF=$(LP_FLOW)/mfe_channel/handoff/mfe_channel.lef
lp_handoff_settings = $(lp_settings) HANDOFF_CONFIG_SUFFIX=_$(GRADE)_lp

.PHONY: signoff-channel-lp signoff-top-lp reports-lp checks-lp checks-bad-lp check-flat-lp check-flat-bad-lp \
  handoff-check-lp handoff-check-bad-lp handoff-compare-lp lp-macros check-spares-lp cells-origin-lp power-breakdown-lp

# Whole sign-off runs; the top's levels check reads the channel's verdict from build/signoff/mfe_channel_$(GRADE)_lp
signoff-channel-lp:
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE)_lp.toml -j 8 $(SIGNOFF_RECORD)

signoff-top-lp:
	$(SIGNOFF) run signoff/mfe_top_$(GRADE)_lp.toml -j 8 $(SIGNOFF_RECORD)

# The flow's routed reports, turn loops included, of both levels
reports-lp:
	$(MAKE) --no-print-directory reports-channel reports-top $(lp_settings)

checks-lp:
	$(MAKE) --no-print-directory checks $(lp_checks_settings)

checks-bad-lp:
	$(MAKE) --no-print-directory checks-bad $(lp_checks_settings)

check-flat-lp:
	$(MAKE) --no-print-directory check-flat $(lp_flat_settings)

check-flat-bad-lp:
	$(MAKE) --no-print-directory check-flat-bad $(lp_flat_settings)

handoff-check-lp:
	$(MAKE) --no-print-directory handoff-check $(lp_handoff_settings)

handoff-check-bad-lp:
	$(MAKE) --no-print-directory handoff-check-bad $(lp_handoff_settings)

handoff-compare-lp:
	$(MAKE) --no-print-directory handoff-compare $(lp_handoff_settings)

# Die and macro places against release 1.3's base
lp-macros:
	@status=0; \
	for level in mfe_channel mfe_top; do \
	  case $$level in mfe_channel) start=$(GRADE_FLOW)/mfe_channel/handoff/mfe_channel.def; final=$(LP_FLOW)/mfe_channel/handoff/mfe_channel.def;; \
	    *) start=$(GRADE_FLOW)/mfe_top/9_final.def; final=$(LP_FLOW)/mfe_top/9_final.def;; esac; \
	  python3 scripts/compare_macros.py --start $$start --final $$final --masters $(GRADE_MACROS) || status=1; \
	done; \
	exit $$status

# The spare plan on the new base
check-spares-lp:
	$(MAKE) --no-print-directory check-spares-levels $(lp_settings) SPARES_STAGE=9_final

cells-origin-lp:
	$(call cells_origin,$(LP_FLOW),$(LP_SYNTH),_$(GRADE)_lp)

# Power by group, unit and origin from the sign-off runs, and the strip nets
power-breakdown-lp:
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_channel NAME=mfe_channel_$(GRADE)_lp \
	  FLOW_DIR=$(LP_FLOW)/mfe_channel SYNTH=$(LP_SYNTH)/mfe_channel/synth.v
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_lp \
	  FLOW_DIR=$(LP_FLOW)/mfe_top SYNTH=$(LP_SYNTH)/mfe_top/synth.v
	$(MAKE) --no-print-directory strip-nets POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_lp \
	  FLOW_DIR=$(LP_FLOW)/mfe_top SYNTH=$(LP_SYNTH)/mfe_top/synth.v

# Picture of the top for the README, from the merged GDS
.PHONY: picture-lp
picture-lp:
	$(MAKE) --no-print-directory picture $(lp_settings) README_PICTURE=doc/images/mfe_top_1333_lp.png

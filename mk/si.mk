# Release 1.5: crosstalk protection of the recovered 1.333 GHz grade
#
# Release 1.4's RTL and synthesis laid out again from placement on, with
# repairs that see coupling and wider spacing for quiet nets and clocks, in
# release 1.3's outline with its pins and pin order. The settings files source
# release 1.4's.

SI_FLOW := $(BUILD)/flow_$(GRADE)_si
SI_HANDOFF := $(BUILD)/handoff_$(GRADE)_si
si_settings = THREADS=$(GRADE_THREADS) MFE_GRADE=$(GRADE) SYNTH_RTL=$(ECO3_DIR)/rtl SYNTH_BUILD=$(LP_SYNTH) FLOW_BUILD=$(SI_FLOW) \
  FLOW_CONFIG_NAME=grade_$(GRADE)_si FLOW_CONFIG_BASE="grade_$(GRADE) grade_$(GRADE)_lp" SPARE_STAGE=4_spares \
  ROUTE_SETTINGS_NAME=route_settings_$(GRADE)_si \
  ROUTE_SETTINGS_BASE="route_settings_$(GRADE) route_settings_$(GRADE)_lp" HANDOFF=$(SI_HANDOFF)

.PHONY: layout-si layout-top-si place-channel-si place-top-si cts-channel-si cts-top-si route-channel-si route-top-si

# Build both levels to GDS and their hand-off views
layout-si: eco3-rtl
	$(MAKE) --no-print-directory layout $(si_settings)

# Stop at a stage, to judge a change there
place-channel-si: eco3-rtl
	$(MAKE) --no-print-directory synth-channel place-channel $(si_settings)

place-top-si: eco3-rtl
	$(MAKE) --no-print-directory synth-top place-top $(si_settings)

cts-channel-si: eco3-rtl
	$(MAKE) --no-print-directory cts-channel $(si_settings)

cts-top-si: eco3-rtl
	$(MAKE) --no-print-directory cts-top $(si_settings)

route-channel-si: eco3-rtl
	$(MAKE) --no-print-directory route-channel $(si_settings)

route-top-si: eco3-rtl
	$(MAKE) --no-print-directory route-top $(si_settings)

# Lay out the top again on the channel's present views
layout-top-si: eco3-rtl
	$(MAKE) --no-print-directory synth-top final-top gds-top $(si_settings)

# Project checks and hand-off checks, with the grade's rules
SI_CHECKS := $(BUILD)/checks_$(GRADE)_si
SI_FLAT := $(BUILD)/flat_$(GRADE)_si
si_checks_settings = $(si_settings) CHECKS_FLOW=$(SI_FLOW) CHECKS_SYNTH=$(LP_SYNTH) CHECKS_BUILD=$(SI_CHECKS) \
  XPROP_RTL="$$(echo $(ECO3_DIR)/rtl/*.sv) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv"
si_flat_settings = $(si_settings) FLAT_BUILD=$(SI_FLAT) FLAT_TOP_FINAL=$(SI_FLOW)/mfe_top/9_final \
  FLAT_CHANNEL_FINAL=$(SI_FLOW)/mfe_channel/handoff/mfe_channel FLAT_CHANNEL_LEF=$(SI_FLOW)/mfe_channel/handoff/mfe_channel.lef
si_handoff_settings = $(si_settings) HANDOFF_CONFIG_SUFFIX=_$(GRADE)_si

.PHONY: signoff-channel-si signoff-top-si reports-si checks-si checks-bad-si check-flat-si check-flat-bad-si \
  handoff-check-si handoff-check-bad-si handoff-compare-si si-macros check-spares-si cells-origin-si power-breakdown-si

# Whole sign-off runs; the top's levels check reads the channel's verdict from build/signoff/mfe_channel_$(GRADE)_si
signoff-channel-si:
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE)_si.toml -j 8 $(SIGNOFF_RECORD)

signoff-top-si:
	$(SIGNOFF) run signoff/mfe_top_$(GRADE)_si.toml -j 8 $(SIGNOFF_RECORD)

# The flow's routed reports, turn loops included, of both levels
reports-si:
	$(MAKE) --no-print-directory reports-channel reports-top $(si_settings)

checks-si:
	$(MAKE) --no-print-directory checks $(si_checks_settings)

checks-bad-si:
	$(MAKE) --no-print-directory checks-bad $(si_checks_settings)

check-flat-si:
	$(MAKE) --no-print-directory check-flat $(si_flat_settings)

check-flat-bad-si:
	$(MAKE) --no-print-directory check-flat-bad $(si_flat_settings)

handoff-check-si:
	$(MAKE) --no-print-directory handoff-check $(si_handoff_settings)

handoff-check-bad-si:
	$(MAKE) --no-print-directory handoff-check-bad $(si_handoff_settings)

handoff-compare-si:
	$(MAKE) --no-print-directory handoff-compare $(si_handoff_settings)

# Die and macro places against release 1.3's base
si-macros:
	@status=0; \
	for level in mfe_channel mfe_top; do \
	  case $$level in mfe_channel) start=$(GRADE_FLOW)/mfe_channel/handoff/mfe_channel.def; final=$(SI_FLOW)/mfe_channel/handoff/mfe_channel.def;; \
	    *) start=$(GRADE_FLOW)/mfe_top/9_final.def; final=$(SI_FLOW)/mfe_top/9_final.def;; esac; \
	  python3 scripts/compare_macros.py --start $$start --final $$final --masters $(GRADE_MACROS) || status=1; \
	done; \
	exit $$status

# The spare plan on the new base
check-spares-si:
	$(MAKE) --no-print-directory check-spares-levels $(si_settings) SPARES_STAGE=9_final

cells-origin-si:
	$(call cells_origin,$(SI_FLOW),$(LP_SYNTH),_$(GRADE)_si)

# Power by group, unit and origin from the sign-off runs, and the strip nets
power-breakdown-si:
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_channel NAME=mfe_channel_$(GRADE)_si \
	  FLOW_DIR=$(SI_FLOW)/mfe_channel SYNTH=$(LP_SYNTH)/mfe_channel/synth.v
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_si \
	  FLOW_DIR=$(SI_FLOW)/mfe_top SYNTH=$(LP_SYNTH)/mfe_top/synth.v
	$(MAKE) --no-print-directory strip-nets POWER_LEVEL=mfe_top NAME=mfe_top_$(GRADE)_si \
	  FLOW_DIR=$(SI_FLOW)/mfe_top SYNTH=$(LP_SYNTH)/mfe_top/synth.v

# Picture of the top for the README, from the merged GDS
.PHONY: picture-si
picture-si:
	$(MAKE) --no-print-directory picture $(si_settings) README_PICTURE=doc/images/mfe_top_1333_si.png

# Crosstalk of the sign-off layouts: releases 1.1.1 and 1.3.1 are reported, release 1.5.1 is judged
XTALK_REPORTED := mfe_channel_eco4 mfe_top_eco4 mfe_channel_$(GRADE)_eco4 mfe_top_$(GRADE)_eco4
XTALK_JUDGED := mfe_channel_$(GRADE)_si_eco4 mfe_top_$(GRADE)_si_eco4

.PHONY: xtalk-releases xtalk-si

xtalk-releases:
	@status=0; \
	for name in $(XTALK_REPORTED); do \
	  $(MAKE) --no-print-directory xtalk-nets NAME=$$name SIGNOFF_DIR=$(BUILD)/signoff/$$name || status=1; \
	  $(MAKE) --no-print-directory xtalk-delay NAME=$$name SIGNOFF_DIR=$(BUILD)/signoff/$$name || status=1; \
	done; \
	exit $$status

xtalk-si:
	@status=0; \
	for name in $(XTALK_JUDGED); do \
	  $(MAKE) --no-print-directory xtalk-nets NAME=$$name SIGNOFF_DIR=$(BUILD)/signoff/$$name || status=1; \
	  $(MAKE) --no-print-directory xtalk-delay NAME=$$name SIGNOFF_DIR=$(BUILD)/signoff/$$name || status=1; \
	  $(MAKE) --no-print-directory xtalk-judge NAME=$$name || status=1; \
	done; \
	exit $$status

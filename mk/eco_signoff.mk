# Sign-off of the ECO's databases

# The project's checks read a level's files under its own name, so a view folder shows the
# ECO's results that way: the routed ECO database and its views, the release's placed stage
# (the ECO starts from it, and the utilization target is judged there) and the patched netlist.
ECO_VIEW := $(BUILD)/$(ECO)_view
ECO_HANDOFF := $(BUILD)/handoff_$(ECO)
ECO_CHECKS := $(BUILD)/checks_$(ECO)
ECO_FLAT := $(BUILD)/flat_$(ECO)
ECO_LEVELS := mfe_channel mfe_top
# The sign-off configurations of an ECO: signoff/mfe_channel_eco1.toml, or for ECO 2 on the
# 1.333 GHz grade signoff/mfe_channel_1333_eco2.toml
ECO_CONFIG_SUFFIX ?= _$(ECO)

# Settings that point the checks, the hand-off and flat timing at the view folder
eco_checks_settings = CHECKS_FLOW=$(ECO_VIEW)/flow CHECKS_SYNTH=$(ECO_VIEW)/synth CHECKS_BUILD=$(ECO_CHECKS) \
  XPROP_RTL="$$(echo $(ECO_RTL)/*.sv) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv"
eco_handoff_settings = FLOW_BUILD=$(ECO_VIEW)/flow HANDOFF=$(ECO_HANDOFF) HANDOFF_CONFIG_SUFFIX=$(ECO_CONFIG_SUFFIX)
eco_flat_settings = FLAT_BUILD=$(ECO_FLAT) FLAT_TOP_FINAL=$(ECO_VIEW)/flow/mfe_top/9_final \
  FLAT_CHANNEL_FINAL=$(ECO_VIEW)/flow/mfe_channel/handoff/mfe_channel \
  FLAT_CHANNEL_LEF=$(ECO_VIEW)/flow/mfe_channel/handoff/mfe_channel.lef

.PHONY: eco-view handoff-eco signoff-channel-eco signoff-top-eco checks-eco check-flat-eco handoff-check-eco handoff-compare-eco \
  picture-eco checks-bad-eco check-flat-bad-eco handoff-check-bad-eco

# Link the ECO's results under the level names
# The layout's files are read here, not named as prerequisites, so that no check starts the layout.
eco-view:
	@for level in $(ECO_LEVELS); do \
	  for file in $(FLOW_BUILD)/$${level}_$(ECO)/9_final.odb $(FLOW_BUILD)/$${level}_$(ECO)/$$level.gds \
	      $(FLOW_BUILD)/$$level/6_place.def $(SYNTH_BUILD)/$${level}_$(ECO)/synth.v; do \
	    if [ ! -f $$file ]; then echo "eco-view: missing $$file (make eco-layout)"; exit 1; fi; \
	  done; \
	done
	@if [ ! -f $(ECO_CHANNEL_HANDOFF)/mfe_channel_slow.lib ]; then echo "eco-view: missing the channel's ECO views"; exit 1; fi
	@rm -rf $(ECO_VIEW)
	@for level in $(ECO_LEVELS); do \
	  mkdir -p $(ECO_VIEW)/flow/$$level $(ECO_VIEW)/synth; \
	  for file in $(abspath $(FLOW_BUILD))/$${level}_$(ECO)/*; do ln -s $$file $(ECO_VIEW)/flow/$$level/; done; \
	  ln -s $(abspath $(FLOW_BUILD))/$$level/6_place.def $(ECO_VIEW)/flow/$$level/6_place.def; \
	  ln -s $(abspath $(SYNTH_BUILD))/$${level}_$(ECO) $(ECO_VIEW)/synth/$$level; \
	done
	@echo "eco-view: $(ECO_VIEW) shows the $(ECO) databases under the level names"

# Hand-off views of both levels from the ECO's databases
# The hand-off's rules read the layout's files and never name them as targets, so they are
# safe to run on the view folder.
handoff-eco: eco-view
	$(MAKE) --no-print-directory handoff $(eco_handoff_settings)

# Whole sign-off runs of the ECO's configurations
# The top's levels check reads the channel's verdict from build/signoff/mfe_channel$(ECO_CONFIG_SUFFIX).
signoff-channel-eco:
	$(SIGNOFF) run signoff/mfe_channel$(ECO_CONFIG_SUFFIX).toml -j 8 $(SIGNOFF_RECORD)

signoff-top-eco:
	$(SIGNOFF) run signoff/mfe_top$(ECO_CONFIG_SUFFIX).toml -j 8 $(SIGNOFF_RECORD)

# Project checks on the ECO's databases
checks-eco: eco-view
	$(MAKE) --no-print-directory checks $(eco_checks_settings)

check-flat-eco: eco-view
	$(MAKE) --no-print-directory check-flat $(eco_flat_settings)

handoff-check-eco: eco-view
	$(MAKE) --no-print-directory handoff-check $(eco_handoff_settings)

handoff-compare-eco: eco-view
	$(MAKE) --no-print-directory handoff-compare $(eco_handoff_settings)

# Picture of the top for the README, from the ECO's GDS
# It reads the ECO's folder directly: the layout's rules must never run on the view folder,
# whose links would let them write over the ECO's databases.
picture-eco:
	@if [ ! -f $(ECO_TOP)/mfe_top.gds ]; then echo "picture-eco: missing $(ECO_TOP)/mfe_top.gds (make eco-layout)"; exit 1; fi
	@mkdir -p $(dir $(README_PICTURE)) $(ECO_CHECKS)
	$(KLAYOUT) -zz -r scripts/gds_picture.py -rd gds=$(ECO_TOP)/mfe_top.gds -rd out=$(README_PICTURE) \
	  -rd width=1000 > $(ECO_CHECKS)/readme_picture.log 2>&1 || { tail -20 $(ECO_CHECKS)/readme_picture.log; exit 1; }
	@grep '^gds-picture' $(ECO_CHECKS)/readme_picture.log

# Each check's bad input, read beside the ECO's databases
checks-bad-eco: eco-view
	$(MAKE) --no-print-directory checks-bad $(eco_checks_settings)

check-flat-bad-eco: eco-view
	$(MAKE) --no-print-directory check-flat-bad $(eco_flat_settings)

handoff-check-bad-eco: eco-view
	$(MAKE) --no-print-directory handoff-check-bad $(eco_handoff_settings)

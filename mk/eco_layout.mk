# Functional ECO on the routed layout of both levels

# This file is read before the layout's own, whose default build folder it
# repeats, so that its rules can name their files.
FLOW_BUILD ?= $(BUILD)/flow
ECO_SCOPE ?= u_reset_align
# A metal-only ECO names its plan in spare cells here; a cone transplant leaves it empty.
ECO_SPARES ?=
# Plans that the plan reads, so that a change to them redoes the ECO
ECO_SPARES_READ ?=
# A level's settings for the routing of a spare ECO (branches, clock keep-out), where it has them
ECO_ROUTE_SETTINGS_mfe_channel ?=
ECO_ROUTE_SETTINGS_mfe_top ?=
# An ECO on an earlier ECO's databases names that ECO's folder suffix here (_eco2).
ECO_BASE ?=
ECO_CHANNEL := $(FLOW_BUILD)/mfe_channel_$(ECO)
ECO_TOP := $(FLOW_BUILD)/mfe_top_$(ECO)
ECO_CHANNEL_HANDOFF := $(ECO_CHANNEL)/handoff
ECO_CHANNEL_VIEWS := $(addprefix $(ECO_CHANNEL_HANDOFF)/mfe_channel,.lef _slow.lib _typical.lib _fast.lib)
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(foreach group,INVBUF SIMPLE AO OA,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ECO_LOG_LINES := '^(eco|drc|antenna|saved|final drc|final antenna|final wiring)'

# Level settings: the libraries of the cone inputs, the environment and the extra inputs
# The top's ECO is timed and streamed with the channel's ECO views.
eco_cone_libs_mfe_channel = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
eco_cone_libs_mfe_top = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(CHANNEL_HANDOFF)/mfe_channel_slow.lib
eco_env_mfe_channel :=
eco_env_mfe_top := FLOW_CHANNEL_VIEWS=$(ECO_CHANNEL_HANDOFF)
eco_inputs_mfe_channel :=
eco_inputs_mfe_top := $(ECO_CHANNEL_VIEWS)
eco_gds_lefs_mfe_channel = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
eco_gds_lefs_mfe_top = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(ECO_CHANNEL_HANDOFF)/mfe_channel.lef
eco_gds_blocks_mfe_channel :=
eco_gds_blocks_mfe_top := $(ECO_CHANNEL_HANDOFF)/mfe_channel.gds

# Plan the cone transplant of a level: $(call eco_cones,LEVEL,COMMAND,LAYOUT_NETLIST)
eco_cones = python3 scripts/eco_cones.py $(2) --layout $(3) --new $(SYNTH_BUILD)/$(1)_$(ECO)/synth.v \
  --scope $(ECO_SCOPE) --prefix $(ECO) --liberty $(ECO_LIBERTY) $(eco_cone_libs_$(1))

# Stage rules of one level: $(call eco_level,LEVEL)
# Each stage's hash covers its scripts, settings and constraints and the
# previous stage's hash, so a stage reruns only when one of them changes.
# The start is the release's routed database of the same build, or ECO_BASE's.
define eco_level
eco_run_env_$(1) = $$($(1)_route_env) FLOW_RESULTS=$(FLOW_BUILD)/$(1)_$(ECO) $(eco_env_$(1))

ifeq ($(ECO_SPARES),)
# Plan the cone transplant
$(FLOW_BUILD)/$(1)_$(ECO)/plan.hash: $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.hash $(SYNTH_BUILD)/$(1)_$(ECO)/synth.v FORCE
	$$(call content_hash,$$@,scripts/eco_cones.py $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.hash $(SYNTH_BUILD)/$(1)_$(ECO)/synth.v)

$(FLOW_BUILD)/$(1)_$(ECO)/plan.txt: $(FLOW_BUILD)/$(1)_$(ECO)/plan.hash | $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.odb
	@echo "== $(1) $(ECO) cone plan"
	@start=$$$$(date +%s); \
	  $$(call eco_cones,$(1),plan,$(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.v) --output $$@ > $(FLOW_BUILD)/$(1)_$(ECO)/plan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)_$(ECO)/plan.log; rm -f $$@; exit 1; }; \
	  echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_BUILD)/$(1)_$(ECO)/plan.seconds
	@grep -E 'changed|cells to add' $(FLOW_BUILD)/$(1)_$(ECO)/plan.log

# Transplant, place and route the cones
$(FLOW_BUILD)/$(1)_$(ECO)/8_route.hash: $(FLOW_BUILD)/$(1)_$(ECO)/plan.hash $(eco_inputs_$(1)) FORCE
	$$(call content_hash,$$@,flow/common/eco.tcl tools/pnr_hooks.tcl $$($(1)_route_inputs) $(eco_inputs_$(1)) \
	  $(FLOW_BUILD)/$(1)_$(ECO)/plan.hash)

$(FLOW_BUILD)/$(1)_$(ECO)/8_route.odb $(FLOW_BUILD)/$(1)_$(ECO)/8_route.def &: $(FLOW_BUILD)/$(1)_$(ECO)/8_route.hash \
    | $(FLOW_BUILD)/$(1)_$(ECO)/plan.txt $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.odb
	@echo "== $(1) $(ECO) transplant and route"
	@start=$$$$(date +%s); \
	  $$(eco_run_env_$(1)) FLOW_ECO_START=$(FLOW_BUILD)/$(1)$(ECO_BASE) FLOW_ECO_PLAN=$(FLOW_BUILD)/$(1)_$(ECO)/plan.txt \
	    $$(call pnr_run,flow/common/eco.tcl,$(FLOW_BUILD)/$(1)_$(ECO)/8_route.log); \
	  echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_BUILD)/$(1)_$(ECO)/8_route.seconds
	@grep -E $(ECO_LOG_LINES) $(FLOW_BUILD)/$(1)_$(ECO)/8_route.log | grep -vE '^eco: (added|removed|connected) ' || true

# Fill and write the final database, netlist and parasitics
$(FLOW_BUILD)/$(1)_$(ECO)/9_final.hash: $(FLOW_BUILD)/$(1)_$(ECO)/8_route.hash FORCE
	$$(call content_hash,$$@,flow/common/finish.tcl $$($(1)_route_inputs) $(eco_inputs_$(1)) $(FLOW_BUILD)/$(1)_$(ECO)/8_route.hash)

$(FLOW_BUILD)/$(1)_$(ECO)/9_final.odb $(FLOW_BUILD)/$(1)_$(ECO)/9_final.def &: $(FLOW_BUILD)/$(1)_$(ECO)/9_final.hash \
    | $(FLOW_BUILD)/$(1)_$(ECO)/8_route.odb
	@echo "== $(1) $(ECO) 9_final"
	@start=$$$$(date +%s); \
	  $$(eco_run_env_$(1)) $$(call pnr_run,flow/common/finish.tcl,$(FLOW_BUILD)/$(1)_$(ECO)/9_final.log); \
	  echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_BUILD)/$(1)_$(ECO)/9_final.seconds
	@grep -E $$(ROUTE_LOG_LINES) $(FLOW_BUILD)/$(1)_$(ECO)/9_final.log || true

else
# Build the patch from spare cells and route it, with every cell kept in place
$(FLOW_BUILD)/$(1)_$(ECO)/9_final.hash: $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.hash $(eco_inputs_$(1)) FORCE
	$$(call content_hash,$$@,flow/common/eco_spares.tcl flow/common/eco_keepout.tcl tools/pnr_hooks.tcl $(ECO_SPARES) $(ECO_SPARES_READ) \
	  $(ECO_ROUTE_SETTINGS_$(1)) $$($(1)_route_inputs) \
	  $(eco_inputs_$(1)) $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.hash)

$(FLOW_BUILD)/$(1)_$(ECO)/9_final.odb $(FLOW_BUILD)/$(1)_$(ECO)/9_final.def &: $(FLOW_BUILD)/$(1)_$(ECO)/9_final.hash \
    | $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.odb
	@echo "== $(1) $(ECO) from spare cells"
	@start=$$$$(date +%s); \
	  $$(eco_run_env_$(1)) FLOW_ECO_START=$(FLOW_BUILD)/$(1)$(ECO_BASE) FLOW_ECO_PLAN=$(ECO_SPARES) \
	    FLOW_ECO_ROUTE_SETTINGS=$(ECO_ROUTE_SETTINGS_$(1)) \
	    $$(call pnr_run,flow/common/eco_spares.tcl,$(FLOW_BUILD)/$(1)_$(ECO)/9_final.log); \
	  echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_BUILD)/$(1)_$(ECO)/9_final.seconds
	@grep -E $(ECO_LOG_LINES) $(FLOW_BUILD)/$(1)_$(ECO)/9_final.log || true

endif

# Routed timing, one mode and corner a session
$(FLOW_BUILD)/$(1)_$(ECO)/reports/final_timing.txt: $(FLOW_BUILD)/$(1)_$(ECO)/9_final.odb flow/common/report.tcl
	@echo "== $(1) $(ECO) routed timing"
	@for view in $$(ROUTE_REPORTS); do \
	  $$(eco_run_env_$(1)) FLOW_MODE=$$$${view%_*} FLOW_CORNERS=$$$${view#*_} \
	    $$(call pnr_run,flow/common/report.tcl,$(FLOW_BUILD)/$(1)_$(ECO)/report_$$$${view}.log); \
	done
	@grep -hE '^final_' $$(patsubst %,$(FLOW_BUILD)/$(1)_$(ECO)/report_%.log,$$(ROUTE_REPORTS)) > $$@

# Stream the GDS of the kit's cells, the design and its hardened blocks
$(FLOW_BUILD)/$(1)_$(ECO)/$(1).gds: $(FLOW_BUILD)/$(1)_$(ECO)/9_final.odb flow/common/gds.py $(eco_gds_blocks_$(1))
	@echo "== $(1) $(ECO) GDS"
	$$(KLAYOUT) -zz -r flow/common/gds.py -rd design=$(1) -rd def_file=$(FLOW_BUILD)/$(1)_$(ECO)/9_final.def \
	  -rd out=$$@ -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$$(PLATFORM_LEFS) $$(eco_gds_lefs_$(1))" -rd cells="$$(PLATFORM_GDS)" -rd blocks="$(eco_gds_blocks_$(1))" \
	  -rd allow_empty='fakeram.*' > $(FLOW_BUILD)/$(1)_$(ECO)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)_$(ECO)/gds.log; exit 1; }
	@grep -E '^(no layout|wrote)' $(FLOW_BUILD)/$(1)_$(ECO)/gds.log

ifeq ($(ECO_SPARES),)
# Count the changes, prove the cones and set the timing beside the release's
$(FLOW_BUILD)/$(1)_$(ECO)/eco_summary.txt: $(FLOW_BUILD)/$(1)_$(ECO)/reports/final_timing.txt \
    $(FLOW_BUILD)/$(1)$(ECO_BASE)/reports/final_timing.txt scripts/eco_compare.py scripts/eco_cones.py
	@echo "== $(1) $(ECO) summary"
	@$$(call eco_cones,$(1),check,$(FLOW_BUILD)/$(1)_$(ECO)/9_final.v) > $(FLOW_BUILD)/$(1)_$(ECO)/cone_check.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/$(1)_$(ECO)/cone_check.log; echo "$(1) $(ECO): the layout's cones differ from the new netlist"; exit 1; }
	@{ echo "$(1) $(ECO) against the release"; \
	  grep -E 'PASS' $(FLOW_BUILD)/$(1)_$(ECO)/cone_check.log; \
	  grep -E '^eco-cones: [0-9]+ registers changed' $(FLOW_BUILD)/$(1)_$(ECO)/plan.log; \
	  python3 scripts/eco_compare.py --start $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.def --final $(FLOW_BUILD)/$(1)_$(ECO)/9_final.def || exit 1; \
	  grep -E '^(drc violations|antenna violations) after the ECO' $(FLOW_BUILD)/$(1)_$(ECO)/8_route.log; \
	  grep -E '^final (drc|antenna|wiring)' $(FLOW_BUILD)/$(1)_$(ECO)/9_final.log; \
	  grep -E '^eco: [a-z]+ .* slack' $(FLOW_BUILD)/$(1)_$(ECO)/8_route.log; \
	  echo "before:"; grep -E '^final_[a-z]+_[a-z]+ clock' $(FLOW_BUILD)/$(1)$(ECO_BASE)/reports/final_timing.txt; \
	  echo "after:"; grep -E '^final_[a-z]+_[a-z]+ clock' $$<; \
	  echo "run time: plan $$$$(cat $(FLOW_BUILD)/$(1)_$(ECO)/plan.seconds) s, transplant and route $$$$(cat $(FLOW_BUILD)/$(1)_$(ECO)/8_route.seconds) s, final $$$$(cat $(FLOW_BUILD)/$(1)_$(ECO)/9_final.seconds) s"; \
	} > $$@.new && mv $$@.new $$@
	@cat $$@
else
# Count the changes and set the timing beside the base's
$(FLOW_BUILD)/$(1)_$(ECO)/eco_summary.txt: $(FLOW_BUILD)/$(1)_$(ECO)/reports/final_timing.txt \
    $(FLOW_BUILD)/$(1)$(ECO_BASE)/reports/final_timing.txt scripts/eco_compare.py
	@echo "== $(1) $(ECO) summary"
	@{ echo "$(1) $(ECO) against the base"; \
	  grep -E '^eco: gate ' $(FLOW_BUILD)/$(1)_$(ECO)/9_final.log; \
	  python3 scripts/eco_compare.py --start $(FLOW_BUILD)/$(1)$(ECO_BASE)/9_final.def --final $(FLOW_BUILD)/$(1)_$(ECO)/9_final.def \
	    --layers || exit 1; \
	  grep -E '^(final (drc|antenna|wiring)|eco figures)' $(FLOW_BUILD)/$(1)_$(ECO)/9_final.log; \
	  grep -E '^eco: [a-z]+ .* slack' $(FLOW_BUILD)/$(1)_$(ECO)/9_final.log; \
	  echo "before:"; grep -E '^final_[a-z]+_[a-z]+ clock' $(FLOW_BUILD)/$(1)$(ECO_BASE)/reports/final_timing.txt; \
	  echo "after:"; grep -E '^final_[a-z]+_[a-z]+ clock' $$<; \
	  echo "run time: $$$$(cat $(FLOW_BUILD)/$(1)_$(ECO)/9_final.seconds) s"; \
	} > $$@.new && mv $$@.new $$@
	@cat $$@
endif
endef

$(eval $(call eco_level,mfe_channel))
$(eval $(call eco_level,mfe_top))

# Channel views after the ECO, one corner a session, for the top's ECO
$(ECO_CHANNEL_VIEWS) $(ECO_CHANNEL_HANDOFF)/mfe_channel.gds $(ECO_CHANNEL_HANDOFF)/mfe_channel.v \
    $(ECO_CHANNEL_HANDOFF)/mfe_channel.def &: $(ECO_CHANNEL)/9_final.odb $(ECO_CHANNEL)/mfe_channel.gds flow/common/abstract.tcl
	@echo "== mfe_channel $(ECO) hand-off views"
	@mkdir -p $(ECO_CHANNEL_HANDOFF)
	@for corner in slow typical fast; do \
	  $(eco_run_env_mfe_channel) FLOW_HANDOFF=$(ECO_CHANNEL_HANDOFF) FLOW_CORNERS=$$corner \
	    $(call pnr_run,flow/common/abstract.tcl,$(ECO_CHANNEL_HANDOFF)/$$corner.log); \
	  grep '^saved' $(ECO_CHANNEL_HANDOFF)/$$corner.log; \
	done
	cp $(ECO_CHANNEL)/mfe_channel.gds $(ECO_CHANNEL_HANDOFF)/mfe_channel.gds
	cp $(ECO_CHANNEL)/9_final.v $(ECO_CHANNEL_HANDOFF)/mfe_channel.v
	cp $(ECO_CHANNEL)/9_final.def $(ECO_CHANNEL_HANDOFF)/mfe_channel.def

.PHONY: eco-channel eco-top eco-layout eco-check-bad
eco-channel: $(ECO_CHANNEL)/eco_summary.txt $(ECO_CHANNEL_VIEWS) $(ECO_CHANNEL_HANDOFF)/mfe_channel.gds
eco-top: eco-channel $(ECO_TOP)/eco_summary.txt $(ECO_TOP)/mfe_top.gds
eco-layout: eco-top

# The cone check must reject the release's channel against the patched netlist.
eco-check-bad: $(FLOW_BUILD)/mfe_channel/9_final.odb $(SYNTH_BUILD)/mfe_channel_$(ECO)/synth.v
	@mkdir -p $(ECO_CHANNEL)
	@$(call eco_cones,mfe_channel,check,$(FLOW_BUILD)/mfe_channel/9_final.v) > $(ECO_CHANNEL)/cone_check_bad.log 2>&1; \
	  $(call checks_expect_failure,eco-cones,$(ECO_CHANNEL)/cone_check_bad.log,FAIL [1-9][0-9]* registers)

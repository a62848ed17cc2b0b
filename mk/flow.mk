# Layout from floorplan to detailed placement

FLOW_THREADS ?= $(THREADS)
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_BUILD ?= $(BUILD)/flow
CHANNEL_NETLIST ?= $(SYNTH_BUILD)/mfe_channel/synth.v
TOP_NETLIST ?= $(SYNTH_BUILD)/mfe_top/synth.v
CHANNEL_SDC ?= constraints/mfe_channel.func.sdc
TOP_SDC ?= constraints/mfe_top.func.sdc
CHANNEL_VIEWS := $(FLOW_BUILD)/mfe_channel/views
CHANNEL_HANDOFF ?= $(FLOW_BUILD)/mfe_channel/handoff
OPENROAD ?= openroad
# Settings files by name: the 1.333 GHz grade reads its own, which source the release's,
# and release 1.4's source the grade's (FLOW_CONFIG_BASE)
FLOW_CONFIG_NAME ?= config
FLOW_CONFIG_BASE ?=
level_config = flow/$(1)/$(FLOW_CONFIG_NAME).tcl
level_configs = flow/$(1)/config.tcl $(if $(filter-out config,$(FLOW_CONFIG_NAME)),$(foreach base,$(FLOW_CONFIG_BASE),flow/$(1)/$(base).tcl) \
  flow/$(1)/$(FLOW_CONFIG_NAME).tcl)

# The 1.333 GHz grade adds its spare cells after global placement.
SPARE_STAGE ?=
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place $(SPARE_STAGE) 5_scan_stitch 6_place
stage_script = flow/common/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl

# Write a hash of the inputs, touching the file only when it changes
define write_hash
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Stage rules of one level: $(call layout_level,LEVEL,NETLIST,SDC,EXTRA_INPUTS)
define layout_level
$(1)_env := FLOW_LEVEL=$(1) FLOW_DIR=flow FLOW_CONFIG=$(call level_config,$(1)) \
  FLOW_RESULTS=$(FLOW_BUILD)/$(1) FLOW_NETLIST=$(2) FLOW_SDC=$(3) \
  FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CHANNEL_VIEWS=$(CHANNEL_HANDOFF)
$(1)_inputs_1_floorplan := $(2) flow/$(1)/pin_order.txt $(4)

$$(foreach stage,$(STAGES),$$(eval $$(call layout_stage,$(1),$$(stage),$(3))))

$(FLOW_BUILD)/$(1)/$(1).placed.png: $(FLOW_BUILD)/$(1)/6_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen $$($(1)_env) $(OPENROAD) -exit flow/common/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/picture.log; exit 1; }
	@echo "picture $$@"
endef

# One stage: its hash covers the scripts, settings, constraints and the
# previous stage's hash, so a stage reruns only when one of them changes.
define layout_stage
$(FLOW_BUILD)/$(1)/$(2).hash: $$($(1)_inputs_$(2)) $(previous_hash_$(1)) FORCE
	$$(call write_hash,$$@,flow/common/setup.tcl flow/common/netlist_query.tcl $(call stage_script,$(2)) $(call level_configs,$(1)) $(3) \
	  $$($(1)_inputs_$(2)) $(previous_hash_$(1)))

$(FLOW_BUILD)/$(1)/$(2).odb $(FLOW_BUILD)/$(1)/$(2).def &: $(FLOW_BUILD)/$(1)/$(2).hash | $(previous_odb_$(1))
	@echo "== $(1) $(2)"
	$$($(1)_env) $$(call pnr_run,$(call stage_script,$(2)),$(FLOW_BUILD)/$(1)/$(2).log)
	@grep -E '^(saved|core|span|macro|chain|swapped|clock)' $(FLOW_BUILD)/$(1)/$(2).log || true

previous_hash_$(1) := $(FLOW_BUILD)/$(1)/$(2).hash
previous_odb_$(1) := $(FLOW_BUILD)/$(1)/$(2).odb
endef

$(eval $(call layout_level,mfe_channel,$(CHANNEL_NETLIST),$(CHANNEL_SDC)))
# The top places the routed channel by its hand-off views (mk/route.mk).
$(eval $(call layout_level,mfe_top,$(TOP_NETLIST),$(TOP_SDC),$(CHANNEL_HANDOFF)/mfe_channel.lef $(CHANNEL_HANDOFF)/mfe_channel_slow.lib))

# Placed channel views, for synthesis of the top before the channel is
# routed; also rebuilt only when their inputs change
$(CHANNEL_VIEWS)/views.hash: $(FLOW_BUILD)/mfe_channel/6_place.hash FORCE
	$(call write_hash,$@,flow/common/setup.tcl flow/common/views.tcl $(call level_configs,mfe_channel) $(CHANNEL_SDC) $<)

$(CHANNEL_VIEWS)/mfe_channel.lef $(CHANNEL_VIEWS)/mfe_channel_slow.lib $(CHANNEL_VIEWS)/mfe_channel_typical.lib \
    $(CHANNEL_VIEWS)/mfe_channel_fast.lib &: \
    $(CHANNEL_VIEWS)/views.hash | $(FLOW_BUILD)/mfe_channel/6_place.odb
	@echo "== mfe_channel views"
	$(mfe_channel_env) FLOW_CORNER=slow $(call pnr_run,flow/common/views.tcl,$(CHANNEL_VIEWS)/slow.log)
	$(mfe_channel_env) FLOW_CORNER=typical $(call pnr_run,flow/common/views.tcl,$(CHANNEL_VIEWS)/typical.log)
	$(mfe_channel_env) FLOW_CORNER=fast $(call pnr_run,flow/common/views.tcl,$(CHANNEL_VIEWS)/fast.log)

.PHONY: floorplan-channel place-channel views-channel floorplan-top place-top FORCE
floorplan-channel: $(FLOW_BUILD)/mfe_channel/1_floorplan.odb
place-channel: $(FLOW_BUILD)/mfe_channel/6_place.odb $(FLOW_BUILD)/mfe_channel/mfe_channel.placed.png
views-channel: $(CHANNEL_VIEWS)/mfe_channel.lef
floorplan-top: $(FLOW_BUILD)/mfe_top/1_floorplan.odb
place-top: $(FLOW_BUILD)/mfe_top/6_place.odb $(FLOW_BUILD)/mfe_top/mfe_top.placed.png
FORCE:

# Floorplan and scan checks
check_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_CHANNEL_VIEWS=$(CHANNEL_HANDOFF)
BAD_FLOORPLAN := tests/cases/check_floorplan/bad_channel.def
BAD_CONSTRAINTS := tests/cases/check_place/unmatched.sdc

.PHONY: place-ci-channel check-place-channel check-place-top check-floorplan check-place-bad

# Channel flow for CI, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply
place-ci-channel: $(FLOW_BUILD)/mfe_channel/6_place.odb
	$(mfe_channel_env) CHECK_STAGE=6_place $(call pnr_script,scripts/check_place.tcl)

check-place-channel: $(FLOW_BUILD)/mfe_channel/6_place.odb
	$(check_env) CHECK_LEVEL=mfe_channel CHECK_DEF=$(FLOW_BUILD)/mfe_channel/6_place.def \
	  CHECK_CONFIG=flow/mfe_channel/config.tcl $(call pnr_script,scripts/check_floorplan.tcl)

check-place-top: $(FLOW_BUILD)/mfe_top/6_place.odb
	$(check_env) CHECK_LEVEL=mfe_top CHECK_DEF=$(FLOW_BUILD)/mfe_top/6_place.def \
	  CHECK_CONFIG=flow/mfe_top/config.tcl $(call pnr_script,scripts/check_floorplan.tcl)

# Run a check on a bad input and pass only if it fails there with the
# expected findings: $(call expect_rejection,LOG,COMMAND,FINDINGS)
define expect_rejection
	@mkdir -p $(FLOW_BUILD)
	@$(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|check_)' $(1); \
	  if [ $$status -ne 1 ]; then echo "exit $$status where 1 was expected"; exit 1; fi; \
	  for finding in $(3); do \
	    grep -q "^FAIL $$finding" $(1) || { echo "no failure '$$finding' in $(1)"; exit 1; }; \
	  done; echo "the check rejected the bad input"
endef

# The floorplan check must reject unpaired banks, pins off the south edge and
# missing scan chains.
check-floorplan:
	$(call expect_rejection,$(FLOW_BUILD)/check_floorplan_bad.log,\
	  $(check_env) CHECK_LEVEL=mfe_channel CHECK_DEF=$(BAD_FLOORPLAN) CHECK_CONFIG=flow/mfe_channel/config.tcl \
	  $(call pnr_script,scripts/check_floorplan.tcl),'bank orientation' 'pins on the south edge' 'scan chains')

# The placement check must reject a constraint on a port that does not exist.
check-place-bad: $(FLOW_BUILD)/mfe_channel/6_place.odb
	$(call expect_rejection,$(FLOW_BUILD)/check_place_bad.log,\
	  $(subst FLOW_SDC=$(CHANNEL_SDC),FLOW_SDC=$(BAD_CONSTRAINTS),$(mfe_channel_env)) CHECK_STAGE=6_place \
	  $(call pnr_script,scripts/check_place.tcl),'constraints match')

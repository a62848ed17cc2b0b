# Layout from the clock tree to GDS

ROUTE_THREADS ?= 8
ROUTE_SETTINGS_NAME ?= route_settings
ROUTE_SETTINGS_BASE ?=
route_settings_files = flow/$(1)/route_settings.tcl $(if $(filter-out route_settings,$(ROUTE_SETTINGS_NAME)),$(foreach base,$(ROUTE_SETTINGS_BASE),flow/$(1)/$(base).tcl) \
  flow/$(1)/$(ROUTE_SETTINGS_NAME).tcl)
KLAYOUT ?= klayout
CHANNEL_SHIFT_SDC ?= constraints/mfe_channel.shift.sdc
TOP_SHIFT_SDC ?= constraints/mfe_top.shift.sdc
HANDOFF_VIEWS := $(CHANNEL_HANDOFF)/mfe_channel.lef $(CHANNEL_HANDOFF)/mfe_channel_slow.lib \
  $(CHANNEL_HANDOFF)/mfe_channel_typical.lib $(CHANNEL_HANDOFF)/mfe_channel_fast.lib
ROUTE_REPORTS := func_slow func_fast shift_slow shift_fast
ROUTE_LOG_LINES := '^(saved|sram|cts|route_global |route_extracted |antenna|drc|final|fill)'

# Write a hash of the inputs, touching the file only when it changes
define content_hash
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Stage rules of one level: $(call route_level,LEVEL,FUNC_SDC,SHIFT_SDC,EXTRA_INPUTS,EXTRA_ENV)
define route_level
$(1)_route_env := $$($(1)_env) FLOW_THREADS=$(ROUTE_THREADS) FLOW_ROUTE_SETTINGS=flow/$(1)/$(ROUTE_SETTINGS_NAME).tcl \
  FLOW_SHIFT_SDC=$(3) $(5)
$(1)_route_inputs := flow/common/route_setup.tcl flow/common/protect_nets.tcl $(PNR_HOOKS) $(call level_configs,$(1)) $(call route_settings_files,$(1)) $(2) $(3) $(4)

$$(eval $$(call route_stage,$(1),7_cts_func,cts,6_place))
$$(eval $$(call route_stage,$(1),7_cts,cts_repair,7_cts_func))
$$(eval $$(call route_stage,$(1),8_route,route,7_cts))
$$(eval $$(call route_stage,$(1),9_final,finish,8_route))

# Routed timing, one mode and corner a session
$(FLOW_BUILD)/$(1)/reports/final_timing.txt: $(FLOW_BUILD)/$(1)/9_final.odb flow/common/report.tcl
	@echo "== $(1) routed timing"
	@for view in $(ROUTE_REPORTS); do \
	  $$($(1)_route_env) FLOW_MODE=$$$${view%_*} FLOW_CORNERS=$$$${view#*_} \
	    $$(call pnr_run,flow/common/report.tcl,$(FLOW_BUILD)/$(1)/report_$$$${view}.log); \
	done
	@grep -hE '^final_' $(patsubst %,$(FLOW_BUILD)/$(1)/report_%.log,$(ROUTE_REPORTS)) | tee $$@

# Routed picture
$(FLOW_BUILD)/$(1)/$(1).routed.png: $(FLOW_BUILD)/$(1)/9_final.odb flow/common/route_picture.tcl
	QT_QPA_PLATFORM=offscreen $$($(1)_route_env) $(OPENROAD) -exit flow/common/route_picture.tcl \
	  > $(FLOW_BUILD)/$(1)/route_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/route_picture.log; exit 1; }
	@echo "picture $$@"
endef

# One stage: $(call route_stage,LEVEL,STAGE,SCRIPT,PREVIOUS)
define route_stage
$(FLOW_BUILD)/$(1)/$(2).hash: $(FLOW_BUILD)/$(1)/$(4).hash FORCE
	$$(call content_hash,$$@,flow/common/$(3).tcl $$($(1)_route_inputs) $(FLOW_BUILD)/$(1)/$(4).hash)

$(FLOW_BUILD)/$(1)/$(2).odb $(FLOW_BUILD)/$(1)/$(2).def &: $(FLOW_BUILD)/$(1)/$(2).hash | $(FLOW_BUILD)/$(1)/$(4).odb
	@echo "== $(1) $(2)"
	$$($(1)_route_env) $$(call pnr_run,flow/common/$(3).tcl,$(FLOW_BUILD)/$(1)/$(2).log)
	@grep -E $(ROUTE_LOG_LINES) $(FLOW_BUILD)/$(1)/$(2).log || true
endef

$(eval $(call route_level,mfe_channel,$(CHANNEL_SDC),$(CHANNEL_SHIFT_SDC)))
$(eval $(call route_level,mfe_top,$(TOP_SDC),$(TOP_SHIFT_SDC),$(HANDOFF_VIEWS)))

# GDS of the kit's cells, the design and its hardened blocks
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call stream_gds,LEVEL,MACRO_LEFS,BLOCK_GDS)
define stream_gds
	@echo "== $(1) GDS"
	$(KLAYOUT) -zz -r flow/common/gds.py -rd design=$(1) -rd def_file=$(FLOW_BUILD)/$(1)/9_final.def \
	  -rd out=$(FLOW_BUILD)/$(1)/$(1).gds -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_LEFS) $(2)" -rd cells="$(PLATFORM_GDS)" -rd blocks="$(3)" \
	  -rd allow_empty='fakeram.*' > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }
	@grep -E '^(no layout|wrote)' $(FLOW_BUILD)/$(1)/gds.log
endef

$(FLOW_BUILD)/mfe_channel/mfe_channel.gds: $(FLOW_BUILD)/mfe_channel/9_final.odb flow/common/gds.py
	$(call stream_gds,mfe_channel,$(PLATFORM_DIR)/lef/fakeram_256x64.lef)

$(FLOW_BUILD)/mfe_top/mfe_top.gds: $(FLOW_BUILD)/mfe_top/9_final.odb flow/common/gds.py $(CHANNEL_HANDOFF)/mfe_channel.gds
	$(call stream_gds,mfe_top,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(CHANNEL_HANDOFF)/mfe_channel.lef,$(CHANNEL_HANDOFF)/mfe_channel.gds)

# Channel hand-off: abstract, timing views one corner a session, GDS, netlist and DEF
$(HANDOFF_VIEWS) $(CHANNEL_HANDOFF)/mfe_channel.gds $(CHANNEL_HANDOFF)/mfe_channel.v $(CHANNEL_HANDOFF)/mfe_channel.def &: \
    $(FLOW_BUILD)/mfe_channel/9_final.odb $(FLOW_BUILD)/mfe_channel/mfe_channel.gds flow/common/abstract.tcl
	@echo "== mfe_channel hand-off views"
	@mkdir -p $(CHANNEL_HANDOFF)
	@for corner in slow typical fast; do \
	  $(mfe_channel_route_env) FLOW_HANDOFF=$(CHANNEL_HANDOFF) FLOW_CORNERS=$$corner \
	    $(call pnr_run,flow/common/abstract.tcl,$(CHANNEL_HANDOFF)/$$corner.log); \
	  grep '^saved' $(CHANNEL_HANDOFF)/$$corner.log; \
	done
	cp $(FLOW_BUILD)/mfe_channel/mfe_channel.gds $(CHANNEL_HANDOFF)/mfe_channel.gds
	cp $(FLOW_BUILD)/mfe_channel/9_final.v $(CHANNEL_HANDOFF)/mfe_channel.v
	cp $(FLOW_BUILD)/mfe_channel/9_final.def $(CHANNEL_HANDOFF)/mfe_channel.def

.PHONY: cts-channel route-channel final-channel reports-channel gds-channel views-routed-channel picture-channel
.PHONY: cts-top route-top final-top reports-top gds-top picture-top
cts-channel: $(FLOW_BUILD)/mfe_channel/7_cts.odb
route-channel: $(FLOW_BUILD)/mfe_channel/8_route.odb
final-channel: $(FLOW_BUILD)/mfe_channel/9_final.odb
reports-channel: $(FLOW_BUILD)/mfe_channel/reports/final_timing.txt
gds-channel: $(FLOW_BUILD)/mfe_channel/mfe_channel.gds
views-routed-channel: $(HANDOFF_VIEWS)
picture-channel: $(FLOW_BUILD)/mfe_channel/mfe_channel.routed.png
cts-top: $(FLOW_BUILD)/mfe_top/7_cts.odb
route-top: $(FLOW_BUILD)/mfe_top/8_route.odb
final-top: $(FLOW_BUILD)/mfe_top/9_final.odb
reports-top: $(FLOW_BUILD)/mfe_top/reports/final_timing.txt
gds-top: $(FLOW_BUILD)/mfe_top/mfe_top.gds
picture-top: $(FLOW_BUILD)/mfe_top/mfe_top.routed.png

# Hold classes of a stage: endpoints under the margin and the repair's buffers
HOLD_STAGE ?= 9_final
HOLD_SLACK_MAX ?= 10
.PHONY: hold-classes-channel hold-classes-top
hold-classes-channel hold-classes-top: hold-classes-%:
	@mkdir -p $(FLOW_BUILD)/mfe_$*/reports/hold_$(HOLD_STAGE)
	$(mfe_$*_route_env) FLOW_HOLD_STAGE=$(HOLD_STAGE) FLOW_HOLD_SLACK_MAX=$(HOLD_SLACK_MAX) FLOW_HOLD_OUT=$(FLOW_BUILD)/mfe_$*/reports/hold_$(HOLD_STAGE) \
	  $(call pnr_run,flow/common/hold_classes.tcl,$(FLOW_BUILD)/mfe_$*/reports/hold_$(HOLD_STAGE)/hold_classes.log)
	@grep '^hold classes' $(FLOW_BUILD)/mfe_$*/reports/hold_$(HOLD_STAGE)/hold_classes.log

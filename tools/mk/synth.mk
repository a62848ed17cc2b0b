# Synthesis rules

SYNTH_BUILD ?= $(BUILD)/synth
# The RTL folder: the 1.333 GHz grade synthesizes the patched copy of release 1.1
SYNTH_RTL ?= rtl
SYNTH_SOURCES := $(sort $(wildcard $(SYNTH_RTL)/*.sv))
synth_rtl_env := $(if $(filter-out rtl,$(SYNTH_RTL)),SYNTH_RTL_DIR=$(SYNTH_RTL))

# Time the top's channel pins by the channel's slow view once the layout has written it
CHANNEL_LIB ?= $(wildcard $(or $(FLOW_BUILD),$(BUILD)/flow)/mfe_channel/views/mfe_channel_slow.lib)
synth_channel_lib_mfe_top := $(CHANNEL_LIB)
synth_channel_lib_mfe_channel :=

# Hash the inputs, touching the file only when their contents change
$(SYNTH_BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_TOOL) --version; sha256sum tools/synth.tcl constraints/$*.func.sdc $(SYNTH_SOURCES) $(synth_channel_lib_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs of $* changed"; fi

# Synthesize one level
$(SYNTH_BUILD)/%/synth.v: $(SYNTH_BUILD)/%/inputs.sha256
	@echo "== synthesis of $*"
	@rm -f $@
	$(synth_rtl_env) $(SYNTH_TOOL) tools/synth.tcl $* $(SYNTH_BUILD)/$* $(synth_channel_lib_$*) > $(SYNTH_BUILD)/$*/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_BUILD)/$*/synth.log; exit 1; }
	@if grep -q 'SDC-002\] constraints/' $(SYNTH_BUILD)/$*/synth.log; then \
	  grep 'SDC-002\] constraints/' $(SYNTH_BUILD)/$*/synth.log; \
	  echo "synthesis of $*: a constraint failed"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(SYNTH_BUILD)/$*/synth.log || true
	@cat $(SYNTH_BUILD)/$*/cells.rpt

.PRECIOUS: $(SYNTH_BUILD)/%/inputs.sha256
.PHONY: synth synth-channel synth-top FORCE
synth: synth-channel synth-top
synth-channel: $(SYNTH_BUILD)/mfe_channel/synth.v
synth-top: $(SYNTH_BUILD)/mfe_top/synth.v
FORCE:

# Synthesis of the patched RTL of an ECO, into LEVEL_ECO beside the release
# The top reads the same channel view as its release synthesis.
ECO ?= eco1
# The patched copy comes from make eco-rtl, whose stamp lies beside it.
ECO_RTL ?= build/eco/rtl
ECO_RTL_SOURCES = $(sort $(wildcard $(ECO_RTL)/*.sv))

define synth_eco_level
$(SYNTH_BUILD)/$(1)_$(ECO)/inputs.sha256: FORCE | $(ECO_RTL).applied
	@mkdir -p $$(@D)
	@if [ -z "$$(ECO_RTL_SOURCES)" ]; then echo "synthesis of $(1) $(ECO): no RTL in $(ECO_RTL) (make eco-rtl writes it)"; exit 1; fi
	@{ $(SYNTH_TOOL) --version; sha256sum tools/synth.tcl constraints/$(1).func.sdc $$(ECO_RTL_SOURCES) $$(synth_channel_lib_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synthesis inputs of $(1) $(ECO) changed"; fi

$(SYNTH_BUILD)/$(1)_$(ECO)/synth.v: $(SYNTH_BUILD)/$(1)_$(ECO)/inputs.sha256
	@echo "== synthesis of $(1) $(ECO) from $(ECO_RTL)"
	@rm -f $$@
	SYNTH_RTL_DIR=$(ECO_RTL) $(SYNTH_TOOL) tools/synth.tcl $(1) $(SYNTH_BUILD)/$(1)_$(ECO) $$(synth_channel_lib_$(1)) \
	  > $(SYNTH_BUILD)/$(1)_$(ECO)/synth.log 2>&1 || { tail -30 $(SYNTH_BUILD)/$(1)_$(ECO)/synth.log; exit 1; }
	@if grep -q 'SDC-002\] constraints/' $(SYNTH_BUILD)/$(1)_$(ECO)/synth.log; then \
	  grep 'SDC-002\] constraints/' $(SYNTH_BUILD)/$(1)_$(ECO)/synth.log; \
	  echo "synthesis of $(1) $(ECO): a constraint failed"; rm -f $$@; exit 1; fi
	@cat $(SYNTH_BUILD)/$(1)_$(ECO)/cells.rpt
endef

$(foreach level,mfe_channel mfe_top,$(eval $(call synth_eco_level,$(level))))

.PRECIOUS: $(SYNTH_BUILD)/mfe_channel_$(ECO)/inputs.sha256 $(SYNTH_BUILD)/mfe_top_$(ECO)/inputs.sha256
.PHONY: synth-eco-channel synth-eco-top
synth-eco-channel: $(SYNTH_BUILD)/mfe_channel_$(ECO)/synth.v
synth-eco-top: $(SYNTH_BUILD)/mfe_top_$(ECO)/synth.v

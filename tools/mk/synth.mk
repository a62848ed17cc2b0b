# Synthesis rules

SYNTH_BUILD ?= $(BUILD)/synth
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv))

# Time the top's channel pins by the channel's slow view once the layout has written it
CHANNEL_LIB ?= $(wildcard $(BUILD)/flow/mfe_channel/views/mfe_channel_slow.lib)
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
	$(SYNTH_TOOL) tools/synth.tcl $* $(SYNTH_BUILD)/$* $(synth_channel_lib_$*) > $(SYNTH_BUILD)/$*/synth.log 2>&1 \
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

# Power estimate of a layout stage

ESTIMATE_BUILD := $(BUILD)/power_estimate
LEVEL ?= mfe_channel
STAGE ?= 6_place
# Release 1.5's stages, unless FLOW_DIR is given here (power.mk has a default of its own for it)
estimate_flow_dir = $(if $(filter command line environment,$(origin FLOW_DIR)),$(FLOW_DIR),$(BUILD)/flow_$(GRADE)_si/$(LEVEL))
ACTIVITY ?= $(BUILD)/signoff/$(LEVEL)_$(GRADE)_eco4/activity/activity.tcl
CHANNEL_MW ?=
MACRO_MW ?= fakeram_256x64=3.34 fakeram7_64x256=2.23
ESTIMATE_CHANNEL_VIEWS ?= $(dir $(estimate_flow_dir))mfe_channel/handoff
ESTIMATE_THREADS ?= 2
ESTIMATE_TIMEOUT ?= 1800
ESTIMATE_NAME ?= $(notdir $(patsubst %/,%,$(dir $(estimate_flow_dir))))_$(notdir $(estimate_flow_dir))_$(STAGE)

estimate_lefs_mfe_channel = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
estimate_libs_mfe_channel = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
estimate_mw_mfe_channel = $(filter fakeram_256x64=%,$(MACRO_MW))
estimate_lefs_mfe_top = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(ESTIMATE_CHANNEL_VIEWS)/mfe_channel.lef
estimate_libs_mfe_top = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ESTIMATE_CHANNEL_VIEWS)/mfe_channel_typical.lib
estimate_mw_mfe_top = $(filter fakeram7_64x256=%,$(MACRO_MW)) $(if $(CHANNEL_MW),mfe_channel=$(CHANNEL_MW))

# $(call estimate_settings,DEF,ACTIVITY,JSON)
estimate_settings = MFE_GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
  ESTIMATE_DEF=$(1) ESTIMATE_SDC=constraints/$(LEVEL).func.sdc ESTIMATE_ACTIVITY=$(2) ESTIMATE_JSON=$(3) \
  ESTIMATE_MACRO_LEFS="$(estimate_lefs_$(LEVEL))" ESTIMATE_MACRO_LIBS="$(estimate_libs_$(LEVEL))" \
  ESTIMATE_MACRO_MW="$(strip $(estimate_mw_$(LEVEL)))"
estimate_run = $(call estimate_settings,$(1),$(2),$(3)) timeout $(ESTIMATE_TIMEOUT) $(OPENROAD) -exit -no_splash scripts/power_estimate.tcl

.PHONY: power-estimate power-estimate-bad

# Estimate one stage: LEVEL, STAGE, FLOW_DIR (the level's stage folder), ACTIVITY, CHANNEL_MW at the top
power-estimate:
	@case "$(LEVEL)" in mfe_channel|mfe_top) ;; *) echo "FAIL LEVEL is $(LEVEL), not mfe_channel or mfe_top"; exit 1;; esac
	@mkdir -p $(ESTIMATE_BUILD) && rm -f $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).*
	@echo "estimating $(estimate_flow_dir)/$(STAGE).def into $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).json"
	@$(call estimate_run,$(estimate_flow_dir)/$(STAGE).def,$(ACTIVITY),$(ESTIMATE_BUILD)/$(ESTIMATE_NAME).json) \
	  > $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^(FAIL|Error)' $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).log; \
	    grep -q '^FAIL' $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).log \
	      || echo "FAIL power estimate: exit $$status, see $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).log"; exit 1; fi
	@grep -E '^(estimate:|  |Group|---|Sequential|Combinational|Clock|Macro|Pad|Total)' $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).log \
	  | tee $(ESTIMATE_BUILD)/$(ESTIMATE_NAME).txt

# See the estimate refuse another design's activities, an unparsed line and a missing file
power-estimate-bad:
	@rm -rf $(ESTIMATE_BUILD)/bad && mkdir -p $(ESTIMATE_BUILD)/bad
	@test -s $(ACTIVITY) || { echo "FAIL $(ACTIVITY) is missing"; exit 1; }
	@sed -n '1,500s/^set "::so::activity(/set "::so::activity(u_other_design./p' $(ACTIVITY) > $(ESTIMATE_BUILD)/bad/other.tcl
	@{ head -n 500 $(ACTIVITY); echo 'set "::so::activity(u_reset_align.warn)" {1e6}'; } > $(ESTIMATE_BUILD)/bad/unparsed.tcl
	@for bad in other:'FAIL estimate input: no pin of .* has a name in' unparsed:'FAIL estimate input: unparsed line 501 of' \
	    missing:'FAIL estimate input: .*/missing.tcl is missing'; do \
	  case=$${bad%%:*}; expected=$${bad#*:}; \
	  echo "power estimate with the $$case activity file"; \
	  $(call estimate_run,$(estimate_flow_dir)/$(STAGE).def,$(ESTIMATE_BUILD)/bad/$$case.tcl,$(ESTIMATE_BUILD)/bad/$$case.json) \
	    > $(ESTIMATE_BUILD)/bad/$$case.log 2>&1; status=$$?; grep '^FAIL' $(ESTIMATE_BUILD)/bad/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status where 1 was expected"; exit 1; fi; \
	  grep -q "^$$expected" $(ESTIMATE_BUILD)/bad/$$case.log \
	    || { echo "$$case: no line '$$expected' in $(ESTIMATE_BUILD)/bad/$$case.log"; exit 1; }; \
	  test ! -e $(ESTIMATE_BUILD)/bad/$$case.json || { echo "$$case: a summary was written"; exit 1; }; \
	done
	@echo "the power estimate rejected all three bad inputs"

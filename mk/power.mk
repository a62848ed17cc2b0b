# Power and area breakdown

POWER_BUILD := $(BUILD)/power
POWER_CASE := tests/cases/power_breakdown
# The sign-off runs, layouts and netlists may lie in another build than BUILD
POWER_SOURCE ?= $(BUILD)
POWER_LEVEL ?= mfe_top
NAME ?= $(POWER_LEVEL)_$(GRADE)_eco2
SIGNOFF_DIR ?= $(POWER_SOURCE)/signoff/$(NAME)
# The ECO's layout folders hold only the final DEF, so the stage DEFs come from the
# grade's base layout. Its cells and masters are those of the ECO, whose spares were
# only wired again, and the breakdown fails where a master differs.
FLOW_DIR ?= $(POWER_SOURCE)/flow_$(GRADE)/$(POWER_LEVEL)
SYNTH ?= $(POWER_SOURCE)/synth_$(GRADE)/$(POWER_LEVEL)/synth.v

# The top also reads the channel's abstract for its size and the channel's run for its power
power_top = $(filter mfe_top,$(notdir $(patsubst %/,%,$(FLOW_DIR))))
POWER_CHANNEL_LEF ?= $(dir $(patsubst %/,%,$(FLOW_DIR)))mfe_channel/handoff/mfe_channel.lef
POWER_CHANNEL_SIGNOFF ?= $(dir $(patsubst %/,%,$(SIGNOFF_DIR)))$(subst mfe_top,mfe_channel,$(notdir $(patsubst %/,%,$(SIGNOFF_DIR))))

# Nets between the top's south strip and the channels, on the top's sign-off layout and parasitics
STRIP_CORNER ?= TT
STRIP_CHANNEL_LIB_TT := typical
STRIP_CHANNEL_LIB_SS := slow
STRIP_CHANNEL_LIB_FF := fast
STRIP_TIMEOUT ?= 1200
strip_settings = PLATFORM_DIR=$(PLATFORM_DIR) STRIP_CORNER=$(STRIP_CORNER) \
  STRIP_DEF=$(SIGNOFF_DIR)/layout/final.def STRIP_SPEF=$(SIGNOFF_DIR)/parasitics/$(STRIP_CORNER).spef \
  STRIP_MAP=$(POWER_BUILD)/$(NAME).map \
  STRIP_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(POWER_CHANNEL_LEF)" \
  STRIP_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $(dir $(POWER_CHANNEL_LEF))mfe_channel_$(STRIP_CHANNEL_LIB_$(STRIP_CORNER)).lib"

.PHONY: power-breakdown power-breakdown-release power-breakdown-bad strip-nets

# Map the placed cells by origin, then break the sign-off power down by unit and origin
power-breakdown:
	@mkdir -p $(POWER_BUILD)
	@set -o pipefail; python3 scripts/cells_by_origin.py $(FLOW_DIR) --netlist $(SYNTH) --name $(NAME) \
	  $(if $(power_top),--lef $(POWER_CHANNEL_LEF)) --rst $(POWER_BUILD)/$(NAME)_origins.rst --map $(POWER_BUILD)/$(NAME).map \
	  | tee $(POWER_BUILD)/$(NAME)_origins.txt
	@set -o pipefail; python3 scripts/power_breakdown.py $(SIGNOFF_DIR) --map $(POWER_BUILD)/$(NAME).map --netlist $(SYNTH) \
	  --name $(NAME) $(if $(power_top),--channel $(POWER_CHANNEL_SIGNOFF)) --rst $(POWER_BUILD)/$(NAME)_power.rst \
	  | tee $(POWER_BUILD)/$(NAME)_power.txt

# Report the strip nets of the top, after its power breakdown has written the map
strip-nets:
	@mkdir -p $(POWER_BUILD)
	@set -o pipefail; $(strip_settings) timeout $(STRIP_TIMEOUT) $(OPENROAD) -exit -no_splash scripts/strip_nets.tcl \
	  > $(POWER_BUILD)/$(NAME)_strip.log 2>&1 || { grep -E '^(FAIL|Error)' $(POWER_BUILD)/$(NAME)_strip.log; exit 1; }
	@sed -n '/^strip: read/,$$p' $(POWER_BUILD)/$(NAME)_strip.log | grep -v '^\[' | tee $(POWER_BUILD)/$(NAME)_strip.txt

# Both levels of the grade's ECO 2, the channel first
power-breakdown-release:
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_channel
	$(MAKE) --no-print-directory power-breakdown POWER_LEVEL=mfe_top
	$(MAKE) --no-print-directory strip-nets

# Pass the small case, then reject it with an instance that the map lacks and with an unparsed
# line, and let the strip net report refuse a missing layout
power-breakdown-bad:
	@rm -rf $(POWER_BUILD)/case && mkdir -p $(POWER_BUILD)/case
	@python3 scripts/power_breakdown.py $(POWER_CASE)/signoff --map $(POWER_CASE)/placed.map --netlist $(POWER_CASE)/synth.v \
	  --name case > $(POWER_BUILD)/case/good.log 2>&1 || { cat $(POWER_BUILD)/case/good.log; exit 1; }
	@grep '^PASS power breakdown' $(POWER_BUILD)/case/good.log
	@for bad in unmapped:'FAIL power match' unparsed:'FAIL power input: unparsed line'; do \
	  case=$${bad%%:*}; expected=$${bad#*:}; \
	  cp -r $(POWER_CASE)/signoff $(POWER_BUILD)/case/$$case && cp $(POWER_CASE)/$$case.tsv $(POWER_BUILD)/case/$$case/power/instances.tsv; \
	  python3 scripts/power_breakdown.py $(POWER_BUILD)/case/$$case --map $(POWER_CASE)/placed.map --netlist $(POWER_CASE)/synth.v \
	    --name case > $(POWER_BUILD)/case/$$case.log 2>&1; status=$$?; grep -A1 '^FAIL' $(POWER_BUILD)/case/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "$$case: exit $$status where 1 was expected"; exit 1; fi; \
	  grep -q "^$$expected" $(POWER_BUILD)/case/$$case.log || { echo "$$case: no line '$$expected' in $(POWER_BUILD)/case/$$case.log"; exit 1; }; \
	done
	@echo "the power breakdown rejected both bad inputs"
	@$(strip_settings) STRIP_DEF=$(POWER_BUILD)/case/missing.def $(OPENROAD) -exit -no_splash scripts/strip_nets.tcl \
	  > $(POWER_BUILD)/case/strip_missing.log 2>&1; status=$$?; grep '^FAIL' $(POWER_BUILD)/case/strip_missing.log; \
	  if [ $$status -ne 1 ]; then echo "strip nets: exit $$status where 1 was expected"; exit 1; fi; \
	  grep -q '^FAIL strip input: .*/missing.def is missing' $(POWER_BUILD)/case/strip_missing.log \
	    || { echo "strip nets: no missing layout in $(POWER_BUILD)/case/strip_missing.log"; exit 1; }
	@echo "the strip net report rejected a missing layout"

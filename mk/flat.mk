# Flat timing of the top with its four channel copies

FLAT_BUILD ?= $(BUILD)/flat
FLAT_THREADS ?= $(THREADS)
FLAT_TIMEOUT ?= 1800
FLAT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLAT_TOP_FINAL ?= $(BUILD)/flow/mfe_top/9_final
FLAT_CHANNEL_FINAL ?= $(BUILD)/flow/mfe_channel/handoff/mfe_channel
FLAT_CHANNEL_LEF ?= $(BUILD)/flow/mfe_channel/handoff/mfe_channel.lef
FLAT_LIMITS ?= scripts/flat_timing.limits
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_BAD_LIMITS := tests/cases/flat_timing/tight_skew.limits

# The kit has one set of extraction rules, so both corners read the same file.
FLAT_TOP_SPEF_slow ?= $(FLAT_BUILD)/mfe_top.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_BUILD)/mfe_top.spef
FLAT_CHANNEL_SPEF_slow ?= $(FLAT_BUILD)/mfe_channel.spef
FLAT_CHANNEL_SPEF_fast ?= $(FLAT_BUILD)/mfe_channel.spef

.PHONY: check-flat check-flat-bad

# Bring the netlists and parasitics up to date with the routed levels
# The layout's files are tested here, not named as prerequisites, so that this check never
# starts the layout. Fillers and taps are dropped from the netlists, because they have no pins
# and no timing view, and the timer refuses a cell it can't link.
# $(call flat_level,LEVEL,FINAL,MACRO_LEFS)
define flat_level
	@for file in $(2).v $(2).def $(3); do \
	  if [ ! -f $$file ]; then echo "check-flat: FAIL, missing $$file"; exit 1; fi; \
	done
	@mkdir -p $(FLAT_BUILD)
	@if [ ! $(FLAT_BUILD)/$(1).v -nt $(2).v ]; then \
	  echo "== flat: netlist of $(1)"; \
	  grep -vE '^\s*(FILLER|TAPCELL)\w* \S+ \(\);$$' $(2).v > $(FLAT_BUILD)/$(1).v; \
	fi
	@if [ ! $(FLAT_BUILD)/$(1).spef -nt $(2).def ] || [ ! $(FLAT_BUILD)/$(1).spef -nt scripts/flat_extract.tcl ]; then \
	  echo "== flat: parasitics of $(1)"; \
	  PLATFORM_DIR=$(FLAT_PLATFORM) FLAT_THREADS=$(FLAT_THREADS) FLAT_DEF=$(2).def FLAT_SPEF=$(FLAT_BUILD)/$(1).spef \
	    FLAT_MACRO_LEFS="$(3)" timeout $(FLAT_TIMEOUT) $(OPENROAD) -exit scripts/flat_extract.tcl \
	    > $(FLAT_BUILD)/extract_$(1).log 2>&1 \
	    || { tail -20 $(FLAT_BUILD)/extract_$(1).log; rm -f $(FLAT_BUILD)/$(1).spef; exit 1; }; \
	fi
endef

.PHONY: flat-inputs
flat-inputs:
	$(call flat_level,mfe_channel,$(FLAT_CHANNEL_FINAL),$(FLAT_PLATFORM)/lef/fakeram_256x64.lef)
	$(call flat_level,mfe_top,$(FLAT_TOP_FINAL),$(FLAT_PLATFORM)/lef/fakeram7_64x256.lef $(FLAT_CHANNEL_LEF))

# Run one mode and corner: $(call flat_run,MODE,CORNER,LIMITS,LOG[,CHANNEL_SPEF])
flat_run = PLATFORM_DIR=$(FLAT_PLATFORM) FLAT_THREADS=$(FLAT_THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LIMITS=$(3) FLAT_SDC=constraints/mfe_top.$(1).sdc \
  FLAT_TOP_NETLIST=$(FLAT_BUILD)/mfe_top.v FLAT_CHANNEL_NETLIST=$(FLAT_BUILD)/mfe_channel.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_CHANNEL_SPEF=$(or $(5),$(FLAT_CHANNEL_SPEF_$(2))) \
  timeout $(FLAT_TIMEOUT) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(4) 2>&1

# Time each mode and corner in a session of its own
# A generated clock's latency mixes corners when several are loaded. The session's exit
# status is kept apart, so that make -j runs every session even when one misses.
flat-session-%: | flat-inputs
	@echo "== flat: $*"
	@$(call flat_run,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(FLAT_LIMITS),$(FLAT_BUILD)/$*.log); \
	  echo $$? > $(FLAT_BUILD)/$*.status
	@grep -E '^flat \S+: (PASS|FAIL|CANNOT)' $(FLAT_BUILD)/$*.log || tail -5 $(FLAT_BUILD)/$*.log

# Judge every session
check-flat: $(addprefix flat-session-,$(FLAT_SESSIONS))
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  sed -n '/^flat [a-z]*\/[a-z]* *value/,/^$$/p' $(FLAT_BUILD)/$$session.log; \
	  code=$$(cat $(FLAT_BUILD)/$$session.status); \
	  if [ "$$code" = 0 ]; then echo "check-flat: $$session PASS"; \
	  else echo "check-flat: $$session FAIL (exit $$code, $(FLAT_BUILD)/$$session.log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-flat: PASS"; else echo "check-flat: FAIL"; fi; \
	exit $$status

# Show that the check rejects a skew the design misses, and a missing input
check-flat-bad: | flat-inputs
	@echo "== flat: func_slow with $(FLAT_BAD_LIMITS)"
	@$(call flat_run,func,slow,$(FLAT_BAD_LIMITS),$(FLAT_BUILD)/bad_skew.log); code=$$?; \
	grep -E '^skew clk_fold .*FAIL$$' $(FLAT_BUILD)/bad_skew.log; \
	if [ $$code -eq 1 ] && grep -qE '^skew clk_fold .*FAIL$$' $(FLAT_BUILD)/bad_skew.log; then \
	  echo "check-flat-bad: rejected the clk_fold skew as expected"; \
	else echo "check-flat-bad: FAIL, exit $$code without the clk_fold skew miss ($(FLAT_BUILD)/bad_skew.log)"; exit 1; fi
	@echo "== flat: func_slow without the channel parasitics"
	@$(call flat_run,func,slow,$(FLAT_LIMITS),$(FLAT_BUILD)/bad_missing.log,$(FLAT_BUILD)/missing.spef); code=$$?; \
	grep -E 'CANNOT RUN' $(FLAT_BUILD)/bad_missing.log; \
	if [ $$code -eq 2 ] && grep -q 'CANNOT RUN: missing file' $(FLAT_BUILD)/bad_missing.log; then \
	  echo "check-flat-bad: refused the missing file as expected"; \
	else echo "check-flat-bad: FAIL, exit $$code without refusing the missing file"; exit 1; fi
	@echo "check-flat-bad: PASS"

# Project checks

CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_FLOW ?= $(BUILD)/flow
CHECKS_SYNTH ?= $(BUILD)/synth
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 900
CHECKS_CELLS := $(CHECKS_BUILD)/cells.v
CHECKS_CASES := tests/cases
CHECKS_SDC := $(sort $(wildcard constraints/*.sdc))
CHECKS_CHANNEL_LIB := $(CHECKS_FLOW)/mfe_channel/handoff/mfe_channel_slow.lib
CHECKS_CHANNEL_LEF := $(CHECKS_FLOW)/mfe_channel/handoff/mfe_channel.lef
CHECKS := check-dividers check-exceptions check-scan check-xprop check-targets
STA ?= sta

.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))

# Run every check on the current build and list the verdicts
checks:
	@status=0; verdicts=""; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then verdicts="$$verdicts $$check:PASS"; \
	  else verdicts="$$verdicts $$check:FAIL"; status=1; fi; \
	done; \
	for verdict in $$verdicts; do echo "checks: $$verdict"; done; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; \
	exit $$status

# Show that each check rejects its bad input
checks-bad:
	@status=0; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory $$check-bad || status=1; done; \
	if [ $$status -eq 0 ]; then echo "checks-bad: every check rejected its bad input"; else echo "checks-bad: FAIL"; fi; \
	exit $$status

# Write simulation models for every threshold voltage
$(CHECKS_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(CHECKS_PLATFORM)/verilog/stdcell $@

# Name the newest layout stage of a level, such as 6_place
checks_stage = $(shell ls -1 $(CHECKS_FLOW)/$(1) 2>/dev/null | grep -E '^[0-9]+_[a-z_]+\.odb$$' | sort -n | tail -1 | sed 's/\.odb$$//')

# Write a level's netlist from its newest stage, else take synthesis's: $(call checks_level_netlist,LEVEL,STAGE,CHECK,FOLDER)
checks_level_netlist = \
  if [ -n "$(2)" ]; then \
    echo "$(3): $(1) from layout stage $(2)"; \
    $(call checks_netlist,$(CHECKS_FLOW)/$(1)/$(2).odb,$(4)/$(1).v,$(4)/$(1).netlist.log); \
  elif [ -f $(CHECKS_SYNTH)/$(1)/synth.v ]; then \
    echo "$(3): $(1) from synthesis, no layout stage yet"; \
    cp $(CHECKS_SYNTH)/$(1)/synth.v $(4)/$(1).v; \
  else \
    echo "$(3): FAIL, no netlist of $(1)"; exit 1; \
  fi

# Judge a simulation by its exit status and its last line: $(call checks_verdict,CHECK,LOG)
checks_verdict = \
  status=$$?; grep -E '^$(1):|ERROR|FATAL|error:' $(2) | head -40; \
  if [ $$status -eq 124 ]; then echo "$(1): FAIL, time-out after $(CHECKS_TIMEOUT) s"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q '^$(1): testbench passed' $(2) || grep -q 'ERROR' $(2); then \
    echo "$(1): FAIL, the simulator exited with $$status or reported an error (see $(2))"; exit 1; fi; \
  echo "$(1): PASS"

# Expect a check to fail for the stated reason: $(call checks_expect_failure,CHECK,LOG,PATTERN)
checks_expect_failure = \
  status=$$?; grep -E '^$(1)' $(2) | tail -8; \
  if [ $$status -ne 0 ] && grep -qE '$(3)' $(2); then \
    echo "$(1)-bad: PASS, the check rejected the bad input"; \
  else \
    echo "$(1)-bad: FAIL, the check did not reject the bad input (exit $$status)"; exit 1; \
  fi

# Divider phases of both levels together
DIVIDERS_BUILD := $(CHECKS_BUILD)/dividers

check-dividers: $(CHECKS_CELLS)
	@echo "== check-dividers"
	@mkdir -p $(DIVIDERS_BUILD)
	@$(call checks_level_netlist,mfe_top,$(call checks_stage,mfe_top),check-dividers,$(DIVIDERS_BUILD))
	@$(call checks_level_netlist,mfe_channel,$(call checks_stage,mfe_channel),check-dividers,$(DIVIDERS_BUILD))
	@$(call checks_dividers_run,$(DIVIDERS_BUILD)/mfe_top.v,$(DIVIDERS_BUILD)/mfe_channel.v,$(DIVIDERS_BUILD))

check-dividers-bad: $(CHECKS_CELLS)
	@echo "== check-dividers-bad"
	@mkdir -p $(DIVIDERS_BUILD)/bad
	@( $(call checks_dividers_run,$(CHECKS_CASES)/check_dividers/bad_top.v,$(CHECKS_CASES)/check_dividers/bad_channel.v,$(DIVIDERS_BUILD)/bad) ) \
	  > $(DIVIDERS_BUILD)/bad/check.log 2>&1; \
	  $(call checks_expect_failure,check-dividers,$(DIVIDERS_BUILD)/bad/check.log,[1-9][0-9]* mismatches)

# Build and run the divider testbench: $(call checks_dividers_run,TOP,CHANNEL,FOLDER)
checks_dividers_run = \
  python3 scripts/divider_bench.py --top $(1) --channel $(2) --output $(3)/divider_bench.sv && \
  printf '%s\n' +incdir+scripts $(CHECKS_CELLS) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv \
    $(1) $(2) $(3)/divider_bench.sv > $(3)/divider_bench.f && \
  echo "check-dividers: simulating" && \
  { $(call checks_simulate,$(3)/divider_bench.f,divider_bench,$(3)/simulation.log); \
    $(call checks_verdict,check-dividers,$(3)/simulation.log); }

# Exceptions among the functional clocks in every constraint file
EXCEPTIONS_BUILD := $(CHECKS_BUILD)/exceptions
checks_kit_libs = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
  OA_$(vt)VT_SS_nldm_211120 SEQ_$(vt)VT_SS_nldm_220123 SIMPLE_$(vt)VT_SS_nldm_211120,\
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib*)))
checks_libs_mfe_channel = $(checks_kit_libs) $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x64.lib
checks_libs_mfe_top = $(checks_kit_libs) $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(CHECKS_CHANNEL_LIB)

# Read each file with the flow's variable settings, before and after the clock tree: $(call checks_exceptions_run,SDC_FILES,FOLDER)
# The first word of a file's name names its level.
checks_exceptions_run = \
  status=0; checked=0; \
  for sdc in $(1); do \
    level=$$(basename $$sdc | cut -d. -f1); \
    case $$level in \
      mfe_channel) libraries="$(checks_libs_mfe_channel)" ;; \
      mfe_top) libraries="$(checks_libs_mfe_top)" ;; \
      *) echo "check-exceptions: FAIL, no level for $$sdc"; status=1; continue ;; \
    esac; \
    reading=0; \
    for variables in "clock_tree_built 0" "clock_tree_built 0 scan_enable_free 1 no_port_drivers 1" "clock_tree_built 1"; do \
      reading=$$((reading + 1)); \
      log=$(2)/$$(basename $$sdc).$$reading.log; \
      CHECK_SDC=$$sdc CHECK_WRITTEN=$$log.sdc CHECK_LIBS="$$libraries" CHECK_NETLIST=$(CHECKS_SYNTH)/$$level/synth.v \
        CHECK_TOP=$$level CHECK_VARIABLES="$$variables" \
        timeout $(CHECKS_TIMEOUT) $(STA) -no_init -exit scripts/check_exceptions.tcl > $$log 2>&1; \
      result=$$?; grep '^check-exceptions' $$log; \
      if [ $$result -ne 0 ] || ! grep -q ': PASS$$' $$log; then \
        echo "check-exceptions: $$sdc failed (exit $$result, see $$log)"; status=1; fi; \
      checked=$$((checked + 1)); \
    done; \
  done; \
  if [ $$checked -eq 0 ]; then echo "check-exceptions: FAIL, no constraint file"; exit 1; fi; \
  if [ $$status -ne 0 ]; then echo "check-exceptions: FAIL"; exit 1; fi; \
  echo "check-exceptions: PASS, $$checked readings of $(words $(1)) files"

check-exceptions:
	@echo "== check-exceptions"
	@mkdir -p $(EXCEPTIONS_BUILD)
	@$(call checks_exceptions_run,$(CHECKS_SDC),$(EXCEPTIONS_BUILD))

check-exceptions-bad:
	@echo "== check-exceptions-bad"
	@mkdir -p $(EXCEPTIONS_BUILD)/bad
	@( $(call checks_exceptions_run,$(CHECKS_CASES)/check_exceptions/mfe_channel.bad.sdc,$(EXCEPTIONS_BUILD)/bad) ) \
	  > $(EXCEPTIONS_BUILD)/bad/check.log 2>&1; \
	  $(call checks_expect_failure,check-exceptions,$(EXCEPTIONS_BUILD)/bad/check.log,FAIL. 4 exceptions between functional clocks)

# Scan shift through every chain of both levels
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_STITCHED_STAGE := 5

check-scan: $(CHECKS_CELLS)
	@echo "== check-scan"
	@mkdir -p $(SCAN_BUILD)
	@for level in mfe_top mfe_channel; do \
	  stage=$$(ls -1 $(CHECKS_FLOW)/$$level 2>/dev/null | grep -E '^[0-9]+_[a-z_]+\.odb$$' | sort -n | tail -1); \
	  if [ -z "$$stage" ] || [ $${stage%%_*} -lt $(SCAN_STITCHED_STAGE) ]; then \
	    echo "check-scan: FAIL, $$level has no stitched stage yet ($${stage:-no stage})"; exit 1; fi; \
	done
	@$(call checks_level_netlist,mfe_top,$(call checks_stage,mfe_top),check-scan,$(SCAN_BUILD))
	@$(call checks_level_netlist,mfe_channel,$(call checks_stage,mfe_channel),check-scan,$(SCAN_BUILD))
	@$(call checks_scan_run,$(SCAN_BUILD)/mfe_top.v,$(SCAN_BUILD)/mfe_channel.v,$(SCAN_BUILD),)

# The cut chain fails the trace, the other bad channel fails the shift.
check-scan-bad: $(CHECKS_CELLS)
	@echo "== check-scan-bad"
	@mkdir -p $(SCAN_BUILD)/bad_chain $(SCAN_BUILD)/bad_shift
	@( $(call checks_scan_run,$(CHECKS_CASES)/check_scan/bad_top.v,$(CHECKS_CASES)/check_scan/broken_channel.v,$(SCAN_BUILD)/bad_chain,--top-chains 1 --channel-chains 1) ) \
	  > $(SCAN_BUILD)/bad_chain/check.log 2>&1; \
	  $(call checks_expect_failure,check-scan,$(SCAN_BUILD)/bad_chain/check.log,which nothing drives)
	@( $(call checks_scan_run,$(CHECKS_CASES)/check_scan/bad_top.v,$(CHECKS_CASES)/check_scan/enabled_channel.v,$(SCAN_BUILD)/bad_shift,--top-chains 1 --channel-chains 1) ) \
	  > $(SCAN_BUILD)/bad_shift/check.log 2>&1; \
	  $(call checks_expect_failure,check-scan,$(SCAN_BUILD)/bad_shift/check.log,[1-9][0-9]* bit mismatches. [1-9][0-9]* SRAM enables)

# Trace the chains, then shift through them: $(call checks_scan_run,TOP,CHANNEL,FOLDER,OPTIONS)
checks_scan_run = \
  python3 scripts/scan_chains.py --top $(1) --channel $(2) --cells $(CHECKS_CELLS) --output $(3)/scan_bench.sv $(4) && \
  printf '%s\n' +incdir+scripts $(CHECKS_CELLS) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv \
    $(1) $(2) $(3)/scan_bench.sv > $(3)/scan_bench.f && \
  echo "check-scan: simulating" && \
  { $(call checks_simulate,$(3)/scan_bench.f,scan_bench,$(3)/simulation.log); \
    $(call checks_verdict,check-scan,$(3)/simulation.log); }

# Reset from an unknown state, in the RTL and in the synthesized netlists
XPROP_BUILD := $(CHECKS_BUILD)/xprop
XPROP_RTL := $(sort $(wildcard rtl/*.sv)) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv

check-xprop: $(CHECKS_CELLS)
	@echo "== check-xprop"
	@mkdir -p $(XPROP_BUILD)
	@status=0; \
	echo "check-xprop: RTL"; \
	( $(call checks_xprop_run,$(CHECKS_CELLS) $(XPROP_RTL),$(XPROP_BUILD)/rtl) ) || status=1; \
	echo "check-xprop: synthesized netlists"; \
	if [ -f $(CHECKS_SYNTH)/mfe_top/synth.v ] && [ -f $(CHECKS_SYNTH)/mfe_channel/synth.v ]; then \
	  ( $(call checks_xprop_run,$(CHECKS_CELLS) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv \
	    $(CHECKS_SYNTH)/mfe_top/synth.v $(CHECKS_SYNTH)/mfe_channel/synth.v,$(XPROP_BUILD)/synth) ) || status=1; \
	else \
	  echo "check-xprop: FAIL, no synthesized netlist in $(CHECKS_SYNTH)"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "check-xprop: FAIL"; exit 1; fi; \
	echo "check-xprop: PASS, RTL and synthesized netlists"

check-xprop-bad:
	@echo "== check-xprop-bad"
	@mkdir -p $(XPROP_BUILD)
	@( $(call checks_xprop_run,$(CHECKS_CASES)/check_xprop/bad_top.sv,$(XPROP_BUILD)/bad) ) > $(XPROP_BUILD)/bad.log 2>&1; \
	  $(call checks_expect_failure,check-xprop,$(XPROP_BUILD)/bad.log,fab_rsp_valid is x)

# Run the reset testbench on some sources: $(call checks_xprop_run,SOURCES,NAME)
checks_xprop_run = \
  mkdir -p $(2) && printf '%s\n' $(1) scripts/xprop_bench.sv > $(2)/xprop_bench.f && \
  { $(call checks_simulate,$(2)/xprop_bench.f,xprop_bench,$(2)/simulation.log); \
    $(call checks_verdict,check-xprop,$(2)/simulation.log); }

# Layout targets on the newest stage of each level
checks_targets_run = python3 scripts/check_targets.py --flow $(CHECKS_FLOW) --platform $(CHECKS_PLATFORM) \
  --channel-lef $(CHECKS_CHANNEL_LEF)

check-targets:
	@echo "== check-targets"
	@$(checks_targets_run)

check-targets-bad:
	@echo "== check-targets-bad"
	@mkdir -p $(CHECKS_BUILD)
	@$(checks_targets_run) --channel-def $(CHECKS_CASES)/check_targets/bad_channel.def \
	  --top-def $(CHECKS_CASES)/check_targets/bad_top.def > $(CHECKS_BUILD)/targets_bad.log 2>&1; \
	  $(call checks_expect_failure,check-targets,$(CHECKS_BUILD)/targets_bad.log,FAIL. 7 targets missed)

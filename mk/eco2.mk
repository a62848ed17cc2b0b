# ECO 2 checks

RESET_HOLD_DIR := $(BUILD)/reset_hold
COMPARE_DIR := $(BUILD)/eco2_compare
ECO2_BAD_DIR := $(BUILD)/eco2_bad
ECO2_BAD_PATCH := tests/cases/eco2_compare/bad_warn_hold.patch
COMPARE_SEEDS ?= 1 2 3 4 5
COMPARE_EDGES ?= 100000
ECO2_SIM_SECONDS ?= 300

.PHONY: reset-hold eco2-compare eco2-compare-bad eco2-sim-run

# List the stage and the bench of the reset hold test for one ECO copy
$(RESET_HOLD_DIR)/%.f: eco-rtl eco2-rtl
	@mkdir -p $(@D)
	@printf '%s\n' $(if $(filter eco1,$*),$(ECO_DIR),$(ECO2_DIR))/rtl/mfe_reset_align.sv \
	  tb/reset_hold/mfe_reset_hold_tb.sv > $@

# Run the reset hold test on ECO 2, where it must pass, and on ECO 1, where
# logic_reset must be seen to fall before the later trigger's hold ends
reset-hold: $(RESET_HOLD_DIR)/eco1.f $(RESET_HOLD_DIR)/eco2.f
	@status=0; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="reset hold on ECO 2, must pass" RUN_EXPECT=pass \
	  RUN_LOG=$(RESET_HOLD_DIR)/eco2.log SIM_FILES=$(RESET_HOLD_DIR)/eco2.f SIM_TOP=mfe_reset_hold_tb || status=1; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="reset hold on ECO 1, must fail on logic_reset alone" \
	  RUN_EXPECT=fail RUN_MATCH='logic_reset 0, expected 1' RUN_FORBID='edge [0-9]+: (restart|phase|warn|bench error)' \
	  RUN_LOG=$(RESET_HOLD_DIR)/eco1.log SIM_FILES=$(RESET_HOLD_DIR)/eco1.f SIM_TOP=mfe_reset_hold_tb || status=1; \
	exit $$status

# Copy release 1.1 with every module renamed, so that it elaborates beside release 1.3
$(COMPARE_DIR)/eco1_rtl.done: $(ECO_DIR)/rtl.applied
	@rm -rf $(COMPARE_DIR)/eco1_rtl
	@mkdir -p $(COMPARE_DIR)/eco1_rtl
	@for file in $(ECO_DIR)/rtl/mfe_*.sv; do \
	  sed -E 's/\b(mfe_[a-z0-9_]+)\b/\1_eco1/g' $$file > $(COMPARE_DIR)/eco1_rtl/$$(basename $$file .sv)_eco1.sv; \
	done
	@touch $@

# $(call compare_list,NEW_DIR,LEVEL): the macro models and the modules of the copy in NEW_DIR,
# the renamed release 1.1 and the bench of LEVEL
compare_list = python3 -c 'import json, sys; new, old, level = sys.argv[1:4]; \
  names = [f.split("/")[-1][:-3] for f in json.load(open(f"designs/mfe_{level}_eco1.json"))["files"]]; \
  print("\n".join([f"{new}/rtl/macros/fakeram7_64x256.sv", f"{new}/rtl/macros/fakeram_256x64.sv"] + \
  [f"{new}/rtl/{n}.sv" for n in names] + [f"{old}/{n}_eco1.sv" for n in names] + \
  ["+incdir+tb/eco2_compare", f"tb/eco2_compare/mfe_{level}_compare_tb.sv"]))' $(1) $(COMPARE_DIR)/eco1_rtl $(2)

$(COMPARE_DIR)/%.f: $(COMPARE_DIR)/eco1_rtl.done eco2-rtl
	@$(call compare_list,$(ECO2_DIR),$*) > $@

$(COMPARE_DIR)/bad_top.f: $(COMPARE_DIR)/eco1_rtl.done $(ECO2_BAD_DIR)/rtl.applied
	@$(call compare_list,$(ECO2_BAD_DIR),top) > $@

# ECO 1 with a reset hold that also holds warn, which must change fab_req_ready
$(eval $(call eco_copy,$(ECO2_BAD_DIR),$(ECO_PATCHES) $(ECO2_BAD_PATCH)))

# Compare every output of releases 1.1 and 1.3 at both levels and several seeds
eco2-compare: $(COMPARE_DIR)/top.f $(COMPARE_DIR)/channel.f
	@status=0; \
	for level in top channel; do \
	  for seed in $(COMPARE_SEEDS); do \
	    $(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="$$level ports, seed $$seed, must match" RUN_EXPECT=pass \
	      RUN_LOG=$(COMPARE_DIR)/$${level}_$$seed.log SIM_FILES=$(COMPARE_DIR)/$$level.f \
	      SIM_TOP=mfe_$${level}_compare_tb SIM_SEED=$$seed RUN_ARGS="+seed=$$seed +edges=$(COMPARE_EDGES)" || status=1; \
	  done; \
	done; \
	exit $$status

# The comparison must fail on the copy that holds warn
eco2-compare-bad: $(COMPARE_DIR)/bad_top.f
	@$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="top ports with warn held, must differ at fab_req_ready" \
	  RUN_EXPECT=fail RUN_MATCH='outputs differ \(.*fab_req_ready' RUN_LOG=$(COMPARE_DIR)/bad_top.log \
	  SIM_FILES=$(COMPARE_DIR)/bad_top.f SIM_TOP=mfe_top_compare_tb RUN_ARGS="+seed=1 +edges=$(COMPARE_EDGES)"

# Run one bench and judge its log; a crash, a time-out or a missing verdict fails
eco2-sim-run:
	@echo "$(RUN_TEXT)"
	@timeout $(ECO2_SIM_SECONDS) $(SIM_RUN) $(RUN_ARGS) > $(RUN_LOG) 2>&1; status=$$?; \
	grep -E '^\[|cases|gaps|differs at [0-9]+ edges|frames|result beats' $(RUN_LOG) | sed 's/^/  /' | tail -n 12; \
	if [ "$(RUN_EXPECT)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(RUN_LOG) && ! grep -q 'BENCH FAIL' $(RUN_LOG); then \
	    echo "  pass"; \
	  else \
	    grep 'BENCH FAIL' $(RUN_LOG) | head -n 5; echo "  FAIL (exit $$status), see $(RUN_LOG)"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(RUN_LOG) && ! grep -qx 'BENCH PASS' $(RUN_LOG) \
	    && grep -E '^BENCH FAIL' $(RUN_LOG) | grep -qE '$(RUN_MATCH)' \
	    && { [ -z '$(RUN_FORBID)' ] || ! grep -E '^BENCH FAIL .*edge' $(RUN_LOG) | grep -qE '$(RUN_FORBID)'; }; then \
	    grep -E '^BENCH FAIL' $(RUN_LOG) | head -n 3 | sed 's/^/  /'; echo "  fails as expected"; \
	  else \
	    echo "  FAIL: the expected failure was not seen (exit $$status), see $(RUN_LOG)"; exit 1; \
	  fi; \
	fi

# ECO 2 checks

RESET_HOLD_DIR := $(BUILD)/reset_hold
COMPARE_DIR := $(BUILD)/eco2_compare
ECO2_BAD_DIR := $(BUILD)/eco2_bad
ECO2_BAD_PATCH := tests/cases/eco2_compare/bad_warn_hold.patch
COMPARE_SEEDS ?= 1 2 3 4 5
COMPARE_EDGES ?= 100000
ECO2_SIM_SECONDS ?= 300

.PHONY: reset-hold eco2-compare eco2-compare-bad eco2-sim-run

# Stages of the reset hold test: releases 1.3.1, 1.5.1 and 1.1.1, and release 1.3 without ECO 4
reset_hold_copy_r131 := $(ECO4_R13_DIR)
reset_hold_copy_r151 := $(ECO4_R15_DIR)
reset_hold_copy_r111 := $(ECO4_R11_DIR)
reset_hold_copy_r13 := $(ECO2_DIR)

# List the stage and the bench of the reset hold test for one copy
$(RESET_HOLD_DIR)/%.f: eco2-rtl eco4-rtl
	@mkdir -p $(@D)
	@test -n "$(reset_hold_copy_$*)" || { echo "reset-hold: no copy named $*"; exit 1; }
	@printf '%s\n' $(reset_hold_copy_$*)/rtl/mfe_reset_align.sv tb/reset_hold/mfe_reset_hold_tb.sv > $@

# Run the reset hold test where it must pass and where it must fail
# Releases 1.3.1 and 1.5.1 hold both outputs at every gap. Release 1.1.1 lacks ECO 2's term, so
# logic_reset alone falls before the later trigger's hold ends. Release 1.3 lacks ECO 4's, so a
# reset sampled at R+12 lets warn fall as well, and nothing fails at 8 to 11 edges.
reset-hold: $(RESET_HOLD_DIR)/r131.f $(RESET_HOLD_DIR)/r151.f $(RESET_HOLD_DIR)/r111.f $(RESET_HOLD_DIR)/r13.f
	@status=0; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="reset hold on release 1.3.1, must pass" RUN_EXPECT=pass \
	  RUN_LOG=$(RESET_HOLD_DIR)/r131.log SIM_FILES=$(RESET_HOLD_DIR)/r131.f SIM_TOP=mfe_reset_hold_tb || status=1; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="reset hold on release 1.5.1, must pass" RUN_EXPECT=pass \
	  RUN_LOG=$(RESET_HOLD_DIR)/r151.log SIM_FILES=$(RESET_HOLD_DIR)/r151.f SIM_TOP=mfe_reset_hold_tb || status=1; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="reset hold on release 1.1.1, must fail on logic_reset alone" \
	  RUN_EXPECT=fail RUN_MATCH='logic_reset 0, expected 1' RUN_FORBID='edge [0-9]+: (restart|phase|warn|bench error)' \
	  RUN_LOG=$(RESET_HOLD_DIR)/r111.log SIM_FILES=$(RESET_HOLD_DIR)/r111.f SIM_TOP=mfe_reset_hold_tb || status=1; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="reset hold on release 1.3, must fail on warn at R+12 alone" \
	  RUN_EXPECT=fail RUN_MATCH='reset[0-9] at \+12\] edge [0-9]+: warn 0, expected 1' \
	  RUN_FORBID='at \+([89]|1[01])\]|edge [0-9]+: (restart|phase|bench error)' \
	  RUN_LOG=$(RESET_HOLD_DIR)/r13.log SIM_FILES=$(RESET_HOLD_DIR)/r13.f SIM_TOP=mfe_reset_hold_tb || status=1; \
	exit $$status

# $(call compare_rename,COPY,FOLDER): copy the modules of an ECO copy with every module
# renamed, so that the copy elaborates beside the one under test as the reference
define compare_rename
@rm -rf $(2)
@mkdir -p $(2)
@for file in $(1)/rtl/mfe_*.sv; do \
  sed -E 's/\b(mfe_[a-z0-9_]+)\b/\1_ref/g' $$file > $(2)/$$(basename $$file .sv)_ref.sv; \
done
@touch $(2).done
endef

# The reference is release 1.1.1. Release 1.1 stands in only to show that the benches reach
# resets at R+12, where ECO 4 changes fab_req_ready.
$(COMPARE_DIR)/r111_rtl.done: $(ECO4_R11_DIR)/rtl.applied
	$(call compare_rename,$(ECO4_R11_DIR),$(COMPARE_DIR)/r111_rtl)

$(COMPARE_DIR)/r11_rtl.done: $(ECO_DIR)/rtl.applied
	$(call compare_rename,$(ECO_DIR),$(COMPARE_DIR)/r11_rtl)

# $(call compare_list,COPY,REFERENCE,LEVEL): the macro models and the modules of COPY, the
# renamed modules in REFERENCE and the bench of LEVEL
compare_list = python3 -c 'import json, sys; new, old, level = sys.argv[1:4]; \
  names = [f.split("/")[-1][:-3] for f in json.load(open(f"designs/mfe_{level}_eco4.json"))["files"]]; \
  print("\n".join([f"{new}/rtl/macros/fakeram7_64x256.sv", f"{new}/rtl/macros/fakeram_256x64.sv"] + \
  [f"{new}/rtl/{n}.sv" for n in names] + [f"{old}/{n}_ref.sv" for n in names] + \
  ["+incdir+tb/eco2_compare", f"tb/eco2_compare/mfe_{level}_compare_tb.sv"]))' $(1) $(2) $(3)

$(COMPARE_DIR)/%.f: $(COMPARE_DIR)/r111_rtl.done eco4-rtl
	@$(call compare_list,$(ECO4_R13_DIR),$(COMPARE_DIR)/r111_rtl,$*) > $@

$(COMPARE_DIR)/bad_top.f: $(COMPARE_DIR)/r111_rtl.done $(ECO2_BAD_DIR)/rtl.applied
	@$(call compare_list,$(ECO2_BAD_DIR),$(COMPARE_DIR)/r111_rtl,top) > $@

$(COMPARE_DIR)/unmended_top.f: $(COMPARE_DIR)/r11_rtl.done eco4-rtl
	@$(call compare_list,$(ECO4_R13_DIR),$(COMPARE_DIR)/r11_rtl,top) > $@

# Release 1.3.1 with warn also held by an align in the stage-1 sample, in phase or not,
# which must change fab_req_ready
$(eval $(call eco_copy,$(ECO2_BAD_DIR),$(ECO4_R13_PATCHES) $(ECO2_BAD_PATCH)))

# Compare every output of releases 1.1.1 and 1.3.1 at both levels and several seeds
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

# The comparison must fail on the copy that holds warn on an align, and against release 1.1,
# whose warn falls after a reset sampled at R+12
eco2-compare-bad: $(COMPARE_DIR)/bad_top.f $(COMPARE_DIR)/unmended_top.f
	@status=0; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="top ports with warn held on an align, must differ at fab_req_ready" \
	  RUN_EXPECT=fail RUN_MATCH='outputs differ \(.*fab_req_ready' RUN_LOG=$(COMPARE_DIR)/bad_top.log \
	  SIM_FILES=$(COMPARE_DIR)/bad_top.f SIM_TOP=mfe_top_compare_tb RUN_ARGS="+seed=1 +edges=$(COMPARE_EDGES)" || status=1; \
	$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="top ports against release 1.1, must differ at fab_req_ready at R+12" \
	  RUN_EXPECT=fail RUN_MATCH='outputs differ \(fab_req_ready\), last reset at R\+12\b' \
	  RUN_LOG=$(COMPARE_DIR)/unmended_top.log SIM_FILES=$(COMPARE_DIR)/unmended_top.f SIM_TOP=mfe_top_compare_tb \
	  RUN_ARGS="+seed=1 +edges=$(COMPARE_EDGES)" || status=1; \
	exit $$status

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

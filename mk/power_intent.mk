# SRAM clock gate watch
#
# The watch binds to every SRAM wrapper of the RTL and checks that the macro's
# clock pulses exactly at the edges that the gate's enable allows. A gate that
# opens wider than it should changes no port, so the benches alone cannot see it.

GATE_WATCH_DIR := $(BUILD)/gate_watch
GATE_WATCH_BAD_PATCH := tests/cases/gate_watch/open_gate.patch
GATE_WATCH_SECONDS ?= 600

.PHONY: gate-watch gate-watch-bad

# Release 1.5.1 with its bank gates open at every edge outside warn
$(eval $(call eco_copy,$(GATE_WATCH_DIR)/open,$(ECO4_R15_PATCHES) $(GATE_WATCH_BAD_PATCH)))

GATE_WATCH := tb/power_intent/mfe_sram_gate_watch.sv

# List the channel's RTL of one copy, the macro model, the watch and the bench: $(call gate_watch_list,RTL_DIR)
gate_watch_list = python3 -c 'import json, sys; d = json.load(open("designs/mfe_channel_$(GRADE)_lp.json")); \
  print("\n".join([sys.argv[1] + "/macros/fakeram_256x64.sv"] + [f.replace("build/eco3/rtl", sys.argv[1]) for f in d["files"]] \
  + [sys.argv[2]] + d["bench"]["files"]))' $(1) $(GATE_WATCH)

# Run the channel's workload on release 1.5.1, where the watch must stay quiet
gate-watch: eco4-rtl
	@mkdir -p $(GATE_WATCH_DIR)
	@$(call gate_watch_list,$(ECO4_R15_DIR)/rtl) > $(GATE_WATCH_DIR)/release.f
	@echo "gate watch on release 1.5.1's channel workload, must pass"
	@timeout $(GATE_WATCH_SECONDS) $(SIM_RUN) +test=workload > $(GATE_WATCH_DIR)/release.log 2>&1; status=$$?; \
	  watches=$$(grep -c '^gate watch at ' $(GATE_WATCH_DIR)/release.log); \
	  if [ $$status -eq 0 ] && [ $$watches -eq 4 ] && grep -qx 'BENCH PASS' $(GATE_WATCH_DIR)/release.log \
	    && ! grep -q 'SRAM clock gate at' $(GATE_WATCH_DIR)/release.log; \
	  then echo "  pass, $$watches SRAM wrappers watched"; else grep -m5 -E 'SRAM clock gate|Error|FAIL' $(GATE_WATCH_DIR)/release.log; \
	    echo "  FAIL (exit $$status, $$watches of 4 wrappers watched), see $(GATE_WATCH_DIR)/release.log"; exit 1; fi
gate-watch: SIM_FILES = $(GATE_WATCH_DIR)/release.f
gate-watch: SIM_TOP = mfe_channel_tb

# The same run on the copy whose gates open too wide must stop at the watch
gate-watch-bad: $(GATE_WATCH_DIR)/open/rtl.applied
	@$(call gate_watch_list,$(GATE_WATCH_DIR)/open/rtl) > $(GATE_WATCH_DIR)/open.f
	@echo "gate watch on a channel whose bank gates open at every edge, must fail at the watch"
	@timeout $(GATE_WATCH_SECONDS) $(SIM_RUN) +test=workload > $(GATE_WATCH_DIR)/open.log 2>&1; status=$$?; \
	  grep -m2 'SRAM clock gate at' $(GATE_WATCH_DIR)/open.log; \
	  if [ $$status -ne 0 ] && grep -q 'SRAM clock gate at .*pulsed where the gate.s intent was 0' $(GATE_WATCH_DIR)/open.log; \
	  then echo "  fails as expected"; else echo "  the watch did not stop the run (exit $$status), see $(GATE_WATCH_DIR)/open.log"; exit 1; fi
gate-watch-bad: SIM_FILES = $(GATE_WATCH_DIR)/open.f
gate-watch-bad: SIM_TOP = mfe_channel_tb

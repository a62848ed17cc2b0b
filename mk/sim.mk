# Testbench runs

SIM_DIR := $(BUILD)/sim
SIM_FILES := $(SIM_DIR)/files.f
SIM_SEED ?= 1

.PHONY: sim bench misses

# List the RTL, the macro models and the bench of the top
$(SIM_DIR)/files.f: design.json
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  print("\n".join(["rtl/macros/fakeram7_64x256.sv", "rtl/macros/fakeram_256x64.sv"] + d["files"] + \
	  ["+incdir+" + i for i in b["inc"]] + b["files"]))' > $@

# Run every bench entry of design.json in the simulator
sim: $(SIM_FILES)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  echo "sim: $$args"; \
	  $(SIM_RUN) $$args > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    grep '^FIGURE' $$log || true; echo "  pass"; \
	  else \
	    grep 'BENCH FAIL' $$log | head -n 5; echo "  FAIL, see $$log"; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# Run the bench under sign-off at both levels
bench:
	signoff run signoff/mfe_top.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top -j $(THREADS)
	signoff run signoff/mfe_channel.toml --only lock,design,bench --out $(BUILD)/signoff_bench_channel -j $(THREADS)

# Run the two cases that the frozen RTL missed on releases 1.3.1 and 1.5.1; the simulator
# starts the top's case from all ones
MISS_DIR := $(SIM_DIR)/misses
MISS_RELEASES := 1333_eco4 1333_si_eco4

# $(call miss_list,DESIGN): the macro models of the design's RTL copy, the copy and the bench
miss_list = python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  root = os.path.dirname(d["files"][0]); \
  macros = [f"{root}/macros/{m}.sv" for m in ("fakeram7_64x256", "fakeram_256x64") if m in d["macros"]]; \
  print("\n".join(macros + d["files"] + ["+incdir+" + i for i in b["inc"]] + b["files"]))' $(1)

$(MISS_DIR)/%.f: designs/%.json
	@mkdir -p $(@D)
	@$(call miss_list,$<) > $@

misses: eco4-rtl $(foreach release,$(MISS_RELEASES),$(MISS_DIR)/mfe_channel_$(release).f $(MISS_DIR)/mfe_top_$(release).f)
	@status=0; \
	for release in $(MISS_RELEASES); do \
	  $(MAKE) --no-print-directory miss-run MISS_NAME=together_$$release SIM_FILES=$(MISS_DIR)/mfe_channel_$$release.f \
	    SIM_TOP=mfe_channel_tb MISS_TEXT="$$release: channel rst_n and an out-of-phase align at one edge" \
	    MISS_ARGS="+test=together +seed=8 +scan=0" || status=1; \
	  $(MAKE) --no-print-directory miss-run MISS_NAME=power_up_$$release SIM_FILES=$(MISS_DIR)/mfe_top_$$release.f \
	    SIM_OPTIONS="$(call SIM_ALL_ONES,mfe_top)" MISS_TEXT="$$release: top reset and align at the first edge from all ones" \
	    MISS_ARGS="+test=reset +power_up" || status=1; \
	done; \
	exit $$status

.PHONY: miss-run misses-bad
miss-run:
	@echo "miss: $(MISS_TEXT)"
	@mkdir -p $(MISS_DIR)
	@if $(SIM_RUN) $(MISS_ARGS) > $(MISS_DIR)/$(MISS_NAME).log 2>&1 && grep -qx 'BENCH PASS' $(MISS_DIR)/$(MISS_NAME).log \
	  && ! grep -q 'BENCH FAIL' $(MISS_DIR)/$(MISS_NAME).log; \
	  then echo "  pass"; else echo "  FAIL, see $(MISS_DIR)/$(MISS_NAME).log"; exit 1; fi

# Run the top's case on release 1.5, which ECO 4 does not mend: fab_req_ready must rise inside
# the window of a second pulse sampled 12 edges after the first, and a room assertion of the
# fabric port must fail in the scan shift that holds a first beat on the link
misses-bad: eco3-rtl $(MISS_DIR)/mfe_top_1333_si.f
	@echo "miss: 1333_si: top reset and align from all ones, must fail at R+12 and in the shift"
	@log=$(MISS_DIR)/power_up_1333_si.log; \
	$(MAKE) --no-print-directory -s miss-sim SIM_FILES=$(MISS_DIR)/mfe_top_1333_si.f SIM_OPTIONS="$(call SIM_ALL_ONES,mfe_top)" \
	  MISS_ARGS="+test=reset +power_up" > $$log 2>&1; status=$$?; \
	pulse=$$(sed -n '/^\[reset\] second pulse/,/^\[reset\] align/p' $$log | grep -c 'BENCH FAIL .*fab_req_ready 1 during reset'); \
	shift=$$(sed -n '/^\[reset\] scan shift/,/^\[reset\] [0-9]* frames taken/p' $$log | grep -c 'mfe_fabric_port\.sv:[0-9]'); \
	echo "  $$pulse failures of fab_req_ready in the second pulse's window, $$shift fabric port errors in the shift"; \
	if [ $$status -ne 0 ] && ! grep -qx 'BENCH PASS' $$log && [ $$pulse -gt 0 ] && [ $$shift -gt 0 ]; then \
	  echo "  fails as expected"; \
	else \
	  echo "  FAIL: the expected failure was not seen (exit $$status), see $$log"; exit 1; \
	fi

.PHONY: miss-sim
miss-sim:
	$(SIM_RUN) $(MISS_ARGS)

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

# Run the two cases that the frozen RTL missed, on the copy with every ECO patch applied
# (mk/eco.mk); the simulator starts the top's case from all ones
ECO_SIM_FILES := $(SIM_DIR)/eco_files.f
ECO_CHANNEL_SIM_FILES := $(SIM_DIR)/eco_channel_files.f
eco_file_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  print("\n".join(sys.argv[2:] + d["files"] + ["+incdir+" + i for i in b["inc"]] + b["files"]))'

$(ECO_SIM_FILES): designs/mfe_top_eco1.json
	@mkdir -p $(SIM_DIR)
	$(eco_file_list) $< build/eco/rtl/macros/fakeram7_64x256.sv build/eco/rtl/macros/fakeram_256x64.sv > $@

$(ECO_CHANNEL_SIM_FILES): designs/mfe_channel_eco1.json
	@mkdir -p $(SIM_DIR)
	$(eco_file_list) $< build/eco/rtl/macros/fakeram_256x64.sv > $@

misses: eco-rtl $(ECO_SIM_FILES) $(ECO_CHANNEL_SIM_FILES)
	@status=0; \
	$(MAKE) --no-print-directory miss-run MISS_NAME=together SIM_FILES=$(ECO_CHANNEL_SIM_FILES) SIM_TOP=mfe_channel_tb \
	  MISS_TEXT="channel rst_n and an out-of-phase align at one edge" MISS_ARGS="+test=together +seed=8 +scan=0" || status=1; \
	$(MAKE) --no-print-directory miss-run MISS_NAME=power_up SIM_FILES=$(ECO_SIM_FILES) SIM_OPTIONS="$(call SIM_ALL_ONES,mfe_top)" \
	  MISS_TEXT="top reset and align at the first edge from all ones" MISS_ARGS="+test=reset +power_up" || status=1; \
	exit $$status

.PHONY: miss-run
miss-run:
	@echo "miss: $(MISS_TEXT)"
	@if $(SIM_RUN) $(MISS_ARGS) > $(SIM_DIR)/miss_$(MISS_NAME).log 2>&1 && grep -qx 'BENCH PASS' $(SIM_DIR)/miss_$(MISS_NAME).log \
	  && ! grep -q 'BENCH FAIL' $(SIM_DIR)/miss_$(MISS_NAME).log; \
	  then echo "  pass"; else echo "  FAIL, see $(SIM_DIR)/miss_$(MISS_NAME).log"; exit 1; fi

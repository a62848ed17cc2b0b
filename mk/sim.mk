# Testbench runs

SIM_DIR := $(BUILD)/sim
SIM_FILES := $(SIM_DIR)/files.f
SIM_SEED ?= 1

.PHONY: sim bench

# List the RTL, the macro models and the bench of the top
$(SIM_FILES): design.json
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

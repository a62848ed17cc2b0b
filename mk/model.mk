# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/protocol_models
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_NAMES := link bank

# Seeded faults, one per line as model:constant:bad value. Each must give a counterexample.
MODEL_FAULTS := \
	link:WARN_HOLD:false \
	link:STRICT_WARN:true \
	link:ENTRIES:4 \
	bank:CLEAR_ON_RESET:false \
	bank:WIDTH_MASK:false \
	bank:PAIR_0_PRE_STEP:false

.PHONY: model model-faults

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model: generating $$name"; \
	  rumur --threads $(MODEL_THREADS) $(MODEL_DIR)/$$name.m -o $(MODEL_BUILD)/$$name.c; \
	  echo "model: compiling $$name"; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: checking $$name (time-out $(MODEL_TIMEOUT) s)"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A3 '^State Space Explored' $(MODEL_BUILD)/$$name.log | grep states || true; \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAILED, time-out"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

model-faults:
	@command -v rumur >/dev/null || { echo "model-faults: rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  variant=$(MODEL_BUILD)/faults/$$name-$$constant; \
	  echo "model-faults: $$name with $$constant = $$value"; \
	  sed "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$variant.m; then echo "model-faults: $$constant not found in $$name"; exit 1; fi; \
	  rumur --threads $(MODEL_THREADS) $$variant.m -o $$variant.c; \
	  cc -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$variant.log; then \
	    echo "model-faults: caught, $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model-faults: $$name with $$constant = $$value NOT caught (status $$status)"; exit 1; \
	  fi; \
	done

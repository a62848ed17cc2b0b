# Review of ECO 3

REVIEW3_DIR := $(BUILD)/review_eco3
REVIEW3_FORMAL := formal/review_eco3
REVIEW3_TB := tb/review_eco3
REVIEW3_WRONG_PATCH := tests/cases/review_eco3/clock_for_writes_only.patch
REVIEW3_BAD_GATE := tests/cases/review_eco3/clock_gate_no_latch.sv
REVIEW3_SECONDS ?= 1200
REVIEW3_INDUCTION_DEPTH ?= 4
REVIEW3_COVER_DEPTH ?= 12
REVIEW3_GATE_EDGES ?= 20000
# The copy under review: eco3, or wrong to see the proofs fail
REVIEW3_UNDER_TEST ?= eco3

.PHONY: review-eco3 review-eco3-bad review-eco3-formal review-eco3-gate-bench review-eco3-sim-run

# Copy ECO 2, ECO 3 and ECO 3 with a clock enable that leaves out the reads
$(eval $(call eco_copy,$(REVIEW3_DIR)/eco2,$(ECO2_PATCHES)))
$(eval $(call eco_copy,$(REVIEW3_DIR)/eco3,$(ECO3_PATCHES)))
$(eval $(call eco_copy,$(REVIEW3_DIR)/wrong,$(ECO3_PATCHES) $(REVIEW3_WRONG_PATCH)))
$(eval $(call eco_copy,$(REVIEW3_DIR)/open,$(ECO3_PATCHES) $(GATE_WATCH_BAD_PATCH)))

# Rename every module of ECO 2, so that it elaborates beside the copy under review
$(REVIEW3_DIR)/renamed.done: $(REVIEW3_DIR)/eco2/rtl.applied
	@rm -rf $(REVIEW3_DIR)/renamed
	@mkdir -p $(REVIEW3_DIR)/renamed
	@for file in $(REVIEW3_DIR)/eco2/rtl/mfe_*.sv; do \
	  sed -E 's/\b(mfe_[a-z0-9_]+)\b/\1_eco2/g' $$file > $(REVIEW3_DIR)/renamed/$$(basename $$file .sv)_eco2.sv; \
	done
	@touch $@

REVIEW3_BANK_MODULES := mfe_clock_gate mfe_sram_256x64 mfe_merge_bank
REVIEW3_SCHEDULE_MODULES := mfe_clock_gate mfe_sram_64x256 mfe_schedule_store

# $(call review3_sby,MITER,MACRO,MODULES): the gate proof, the miter proof and the cover traces
# of one miter, with both copies on the same macro model and the same gate cell model
review3_sby = { \
  printf '[tasks]\ngate\nmiter\ncover\n\n[options]\nmulticlock on\n'; \
  printf 'gate: mode prove\ngate: depth $(REVIEW3_INDUCTION_DEPTH)\n'; \
  printf 'miter: mode prove\nmiter: depth $(REVIEW3_INDUCTION_DEPTH)\n'; \
  printf 'cover: mode cover\ncover: depth $(REVIEW3_COVER_DEPTH)\n\n'; \
  printf '[engines]\nsmtbmc yices\n\n[script]\n'; \
  files="$(1).sv clock_gate_cell.sv $(2).sv"; \
  for module in $(3); do files="$$files $$module.sv $${module}_eco2.sv"; done; \
  echo "gate: read_slang -DCHECK_GATE --top $(1) $$files"; \
  echo "miter: read_slang -DCHECK_MITER --top $(1) $$files"; \
  echo "cover: read_slang -DCHECK_COVER --top $(1) $$files"; \
  printf 'prep -top $(1)\n\n[files]\n'; \
  echo $(CURDIR)/$(REVIEW3_FORMAL)/$(1).sv; \
  echo $(CURDIR)/$(REVIEW3_FORMAL)/clock_gate_cell.sv; \
  echo $(CURDIR)/$(REVIEW3_DIR)/$(REVIEW3_UNDER_TEST)/rtl/macros/$(2).sv; \
  for module in $(3); do \
    echo $(CURDIR)/$(REVIEW3_DIR)/$(REVIEW3_UNDER_TEST)/rtl/$$module.sv; \
    echo $(CURDIR)/$(REVIEW3_DIR)/renamed/$${module}_eco2.sv; \
  done; \
}

REVIEW3_SBY_DIR := $(REVIEW3_DIR)/$(REVIEW3_UNDER_TEST)/formal

# Write the proof setups of the bank and of the schedule store
$(REVIEW3_SBY_DIR)/bank.sby: $(REVIEW3_DIR)/$(REVIEW3_UNDER_TEST)/rtl.applied $(REVIEW3_DIR)/renamed.done \
  $(REVIEW3_FORMAL)/bank_miter.sv $(REVIEW3_FORMAL)/clock_gate_cell.sv
	@mkdir -p $(@D)
	@$(call review3_sby,bank_miter,fakeram_256x64,$(REVIEW3_BANK_MODULES)) > $@

$(REVIEW3_SBY_DIR)/schedule.sby: $(REVIEW3_DIR)/$(REVIEW3_UNDER_TEST)/rtl.applied $(REVIEW3_DIR)/renamed.done \
  $(REVIEW3_FORMAL)/schedule_miter.sv $(REVIEW3_FORMAL)/clock_gate_cell.sv
	@mkdir -p $(@D)
	@$(call review3_sby,schedule_miter,fakeram7_64x256,$(REVIEW3_SCHEDULE_MODULES)) > $@

# Prove both miters from every equal start state, then reach the covers from one
# A proof that fails, finds no answer or runs out of time fails the target.
review-eco3-formal: $(REVIEW3_SBY_DIR)/bank.sby $(REVIEW3_SBY_DIR)/schedule.sby
	@status=0; \
	for miter in bank schedule; do \
	  for task in gate miter cover; do \
	    echo "review-eco3: $$miter, task $$task, $(REVIEW3_UNDER_TEST)"; \
	    log=$(REVIEW3_SBY_DIR)/$${miter}_$$task.log; \
	    timeout $(REVIEW3_SECONDS) sby -f $(REVIEW3_SBY_DIR)/$$miter.sby $$task > $$log 2>&1; code=$$?; \
	    grep -E 'summary: +(successful|engine_0 .* returned|failed assertion|reached cover|Elapsed clock)|Unreached cover|DONE' $$log \
	      | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] +//; s/^summary: +//; s/ at [a-z_]+\.sv:[0-9.-]+//; s/^/  /' | head -n 20; \
	    if [ $$code -eq 124 ]; then echo "  FAIL, time-out after $(REVIEW3_SECONDS) s"; status=1; \
	    elif grep -q 'DONE (PASS, rc=0)' $$log; then echo "  pass"; \
	    else echo "  FAIL, see $$log"; status=1; fi; \
	  done; \
	done; \
	exit $$status

review-eco3-sim-run:
	$(SIM_RUN) $(REVIEW3_ARGUMENTS)

# Run the kit's gate model beside the proofs' gate model, or beside REVIEW3_GATE_MODEL
REVIEW3_GATE_MODEL ?= $(REVIEW3_FORMAL)/clock_gate_cell.sv
REVIEW3_GATE_BENCH := $(REVIEW3_DIR)/gate_bench/$(basename $(notdir $(REVIEW3_GATE_MODEL)))

review-eco3-gate-bench:
	@echo "review-eco3: gate cell, kit model against $(REVIEW3_GATE_MODEL), $(REVIEW3_GATE_EDGES) edges"
	@mkdir -p $(REVIEW3_GATE_BENCH)
	@sed 's/\bICGx2_ASAP7_75t_R\b/clock_gate_model/' $(REVIEW3_GATE_MODEL) > $(REVIEW3_GATE_BENCH)/clock_gate_model.sv
	@printf '%s\n' $(REVIEW3_GATE_BENCH)/clock_gate_model.sv $(REVIEW3_TB)/clock_gate_tb.sv > $(REVIEW3_GATE_BENCH)/files.f
	@log=$(REVIEW3_GATE_BENCH)/bench.log; \
	timeout $(REVIEW3_SECONDS) $(MAKE) --no-print-directory -s review-eco3-sim-run SIM_FILES=$(REVIEW3_GATE_BENCH)/files.f \
	  SIM_TOP=clock_gate_tb REVIEW3_ARGUMENTS="+edges=$(REVIEW3_GATE_EDGES)" > $$log 2>&1; code=$$?; \
	grep -E '^(gate|BENCH)' $$log | sed 's/^/  /' | head -n 8; \
	if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "  pass"; \
	else echo "  FAIL (exit $$code), see $$log"; exit 1; fi

# Run every review check on the copy under review
review-eco3:
	@status=0; \
	$(MAKE) --no-print-directory review-eco3-gate-bench || status=1; \
	$(MAKE) --no-print-directory review-eco3-formal || status=1; \
	if [ $$status -eq 0 ]; then echo "review-eco3: PASS ($(REVIEW3_UNDER_TEST))"; \
	else echo "review-eco3: FAIL ($(REVIEW3_UNDER_TEST))"; fi; \
	exit $$status

# Show that the checks fail where they must: the bench on a gate without its latch, and
# the proofs on a clock enable that leaves out the reads of both levels, where the gate
# check and the miter fail in each
review-eco3-bad:
	@echo "review-eco3-bad: $(REVIEW3_BAD_GATE) in the bench, the models must differ"
	@mkdir -p $(REVIEW3_DIR)
	@log=$(REVIEW3_DIR)/bad_gate.log; \
	$(MAKE) --no-print-directory -s review-eco3-gate-bench REVIEW3_GATE_MODEL=$(REVIEW3_BAD_GATE) REVIEW3_GATE_EDGES=2000 \
	  > $$log 2>&1; \
	if grep -q 'FAIL (exit' $$log && grep -q 'BENCH FAIL at .* without a clock edge' $$log; then \
	  grep -m 2 'BENCH FAIL at' $$log | sed 's/^ */  /'; echo "  fails as expected"; \
	else \
	  echo "  FAIL: the expected failure was not seen, see $$log"; exit 1; \
	fi
	@echo "review-eco3-bad: $(REVIEW3_WRONG_PATCH) under review, both proofs must fail"
	@log=$(REVIEW3_DIR)/bad_wrong.log; \
	$(MAKE) --no-print-directory -s review-eco3-formal REVIEW3_UNDER_TEST=wrong > $$log 2>&1; \
	status=0; \
	for miter in bank schedule; do \
	  gate=$(REVIEW3_DIR)/wrong/formal/$${miter}_gate.log; \
	  miter_log=$(REVIEW3_DIR)/wrong/formal/$${miter}_miter.log; \
	  if grep -qE 'failed assertion [a-z_]+\.enable_covered' $$gate && grep -q 'DONE (FAIL' $$gate \
	    && grep -qE 'failed assertion [a-z_]+\.(read_data_equal|memory_equal)' $$miter_log && grep -q 'DONE (FAIL' $$miter_log; then \
	    grep -ohE 'failed assertion [a-z_.]+ .*' $$gate $$miter_log | sed -E 's/ at [a-z_]+\.sv:[0-9.-]+//; s/^/  /'; \
	    echo "  $$miter fails as expected"; \
	  else \
	    echo "  FAIL: the expected failure of $$miter was not seen, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Prove the bank miter on the copy whose bank gates open at every edge outside warn, the
# channel's surviving control mutant 94: the macro's data, the addressed word and the bank's
# registers must stay equal to ECO 2's, which shows that no port can see the mutant
.PHONY: review-eco3-open-gate
review-eco3-open-gate:
	@$(MAKE) --no-print-directory -s $(REVIEW3_DIR)/open/formal/bank.sby REVIEW3_UNDER_TEST=open
	@echo "review-eco3: bank, task miter, the gates open at every edge outside warn"
	@log=$(REVIEW3_DIR)/open/formal/bank_miter.log; \
	timeout $(REVIEW3_SECONDS) sby -f $(REVIEW3_DIR)/open/formal/bank.sby miter > $$log 2>&1; code=$$?; \
	grep -E 'summary: +(successful|failed assertion|Elapsed clock)|DONE' $$log | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] +//; s/^/  /' | head -n 6; \
	if [ $$code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $$log; then echo "  pass: the open gates leave the bank equal to ECO 2's"; \
	else echo "  FAIL (exit $$code), see $$log"; exit 1; fi

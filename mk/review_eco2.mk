# Review of ECO 2

REVIEW_DIR := $(BUILD)/review_eco2
REVIEW_TB := tb/review_eco2
REVIEW_WRONG_PATCH := tests/cases/review_eco2/hold_on_align.patch
REVIEW_SEEDS ?= 1 2 3
REVIEW_EDGES ?= 40000
REVIEW_SECONDS ?= 600
REVIEW_DEPTH ?= 40
REVIEW_INDUCTION_DEPTH ?= 20
REVIEW_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The copy under review: release_1_3_1, or release_1_1_1, release_1_3 and wrong to see the checks fail
# Release 1.3.1 carries ECO 2 with ECO 4. The reference is release 1.1.1, whose warn already
# stays set for a reset sampled at R+12, so the review takes no warn release there as correct.
REVIEW_UNDER_TEST ?= release_1_3_1

.PHONY: review-eco2 review-eco2-bad review-eco2-formal review-eco2-sim review-eco2-sim-run review-eco2-lists

# Copy releases 1.1.1, 1.3.1 and 1.3, and release 1.3.1 with a hold term that also reads the
# stage-1 align, in phase or not
$(eval $(call eco_copy,$(REVIEW_DIR)/release_1_1_1,$(ECO4_R11_PATCHES)))
$(eval $(call eco_copy,$(REVIEW_DIR)/release_1_3_1,$(ECO4_R13_PATCHES)))
$(eval $(call eco_copy,$(REVIEW_DIR)/release_1_3,$(ECO2_PATCHES)))
$(eval $(call eco_copy,$(REVIEW_DIR)/wrong,$(ECO4_R13_PATCHES) $(REVIEW_WRONG_PATCH)))

# Rename every module of release 1.1.1, so that it elaborates beside the copy under review
$(REVIEW_DIR)/renamed.done: $(REVIEW_DIR)/release_1_1_1/rtl.applied
	@rm -rf $(REVIEW_DIR)/renamed
	@mkdir -p $(REVIEW_DIR)/renamed
	@for file in $(REVIEW_DIR)/release_1_1_1/rtl/mfe_*.sv; do \
	  sed -E 's/\b(mfe_[a-z0-9_]+)\b/\1_r111/g' $$file > $(REVIEW_DIR)/renamed/$$(basename $$file .sv)_r111.sv; \
	done
	@touch $@

# $(call review_list,COPY,MODULES,BENCH): macro models, the modules of COPY and of the renamed
# release 1.1.1, and the bench
review_list = { \
  echo $(REVIEW_DIR)/$(1)/rtl/macros/fakeram7_64x256.sv; \
  echo $(REVIEW_DIR)/$(1)/rtl/macros/fakeram_256x64.sv; \
  for module in $(2); do echo $(REVIEW_DIR)/$(1)/rtl/$$module.sv; done; \
  for module in $(2); do echo $(REVIEW_DIR)/renamed/$${module}_r111.sv; done; \
  echo +incdir+$(REVIEW_TB); \
  echo $(REVIEW_TB)/$(3); \
}

REVIEW_STAGE_MODULES := mfe_clock_mux mfe_clock_divider mfe_reset_align
REVIEW_CHANNEL_MODULES := $(REVIEW_STAGE_MODULES) mfe_clock_gate mfe_sram_256x64 mfe_fold_sequencer \
  mfe_merge_bank mfe_read_unpack mfe_channel
REVIEW_TOP_MODULES := $(REVIEW_CHANNEL_MODULES) mfe_sram_64x256 mfe_fabric_port mfe_config_decoder \
  mfe_schedule_store mfe_step_dispatch mfe_top

# List the sources of each bench for the copy under review
review-eco2-lists: $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/rtl.applied $(REVIEW_DIR)/renamed.done
	@mkdir -p $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/lists
	@$(call review_list,$(REVIEW_UNDER_TEST),$(REVIEW_STAGE_MODULES),reset_align_review_tb.sv) \
	  > $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/lists/stage.f
	@$(call review_list,$(REVIEW_UNDER_TEST),$(REVIEW_CHANNEL_MODULES),channel_review_tb.sv) \
	  > $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/lists/channel.f
	@$(call review_list,$(REVIEW_UNDER_TEST),$(REVIEW_TOP_MODULES),top_review_tb.sv) \
	  > $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/lists/top.f

REVIEW_FORMAL_FILES := reset_align_miter.sv $(foreach module,$(REVIEW_STAGE_MODULES),$(module).sv $(module)_r111.sv)

# Write the proof setup of the stage: an induction proof, a bounded check and the cover traces
# The cover traces start from all zeros, so that they show reachable cases.
$(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/formal/stage.sby: review-eco2-lists $(REVIEW_TB)/reset_align_miter.sv
	@mkdir -p $(@D)
	@{ \
	  printf '[tasks]\nprove\nbmc\ncover\nzero_bmc\n\n'; \
	  printf '[options]\nprove: mode prove\nprove: depth $(REVIEW_INDUCTION_DEPTH)\n'; \
	  printf 'bmc: mode bmc\nbmc: depth $(REVIEW_DEPTH)\ncover: mode cover\ncover: depth $(REVIEW_DEPTH)\n'; \
	  printf 'zero_bmc: mode bmc\nzero_bmc: depth $(REVIEW_DEPTH)\n\n'; \
	  printf '[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_liberty -lib $(REVIEW_LIBERTY)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz\n'; \
	  printf 'read_liberty -lib $(REVIEW_LIBERTY)/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz\n'; \
	  for task in cover zero_bmc; do \
	    echo "$$task: read_slang -DZERO_START --top reset_align_miter $(REVIEW_FORMAL_FILES)"; \
	  done; \
	  for task in prove bmc; do \
	    echo "$$task: read_slang --top reset_align_miter $(REVIEW_FORMAL_FILES)"; \
	  done; \
	  printf 'hierarchy -top reset_align_miter\nflatten\n'; \
	  printf 'delete t:AO22x2_ASAP7_75t_R t:INVx2_ASAP7_75t_R\nprep -top reset_align_miter\n\n[files]\n'; \
	  echo $(CURDIR)/$(REVIEW_TB)/reset_align_miter.sv; \
	  for module in $(REVIEW_STAGE_MODULES); do \
	    echo $(CURDIR)/$(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/rtl/$$module.sv; \
	    echo $(CURDIR)/$(REVIEW_DIR)/renamed/$${module}_r111.sv; \
	  done; \
	} > $@

# Prove the stage properties from every start state, and check them to REVIEW_DEPTH
review-eco2-formal: $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/formal/stage.sby
	@status=0; \
	for task in prove bmc zero_bmc cover; do \
	  echo "review-eco2: stage proof, task $$task, $(REVIEW_UNDER_TEST)"; \
	  log=$(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/formal/$$task.log; \
	  timeout $(REVIEW_SECONDS) sby -f $< $$task > $$log 2>&1; \
	  grep -E 'summary: (successful|engine_0 .* returned|  (failed|reached|unreached))|DONE' $$log \
	    | sed 's/^SBY *[0-9:]* *//; s/^/  /'; \
	  if grep -q 'DONE (PASS, rc=0)' $$log; then echo "  pass"; else echo "  FAIL, see $$log"; status=1; fi; \
	done; \
	exit $$status

# $(call review_sim,TEXT,LIST,TOP,SEED,OPTIONS,ARGUMENTS,START): run one bench and judge its log,
# where a crash, a time-out or a missing verdict fails
review_sim = \
  echo "review-eco2: $(1)"; \
  log=$(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/sim/$(3)_$(4)_$(strip $(7)).log; \
  mkdir -p $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/sim; \
  timeout $(REVIEW_SECONDS) $(MAKE) --no-print-directory -s review-eco2-sim-run SIM_FILES=$(2) SIM_TOP=$(3) \
    SIM_SEED=$(4) SIM_OPTIONS="$(5)" REVIEW_ARGUMENTS="$(6)" > $$log 2>&1; code=$$?; \
  grep -E '^(gap|  ?[0-9]+ |[0-9]+ (cases|reset)|[0-9]+ scan|aligns:|logic_reset of|BENCH)' $$log | sed 's/^/  /' | head -n 30; \
  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    echo "  pass"; \
  else \
    echo "  FAIL (exit $$code), see $$log"; status=1; \
  fi

review-eco2-sim-run:
	$(SIM_RUN) $(REVIEW_ARGUMENTS)

REVIEW_LISTS := $(REVIEW_DIR)/$(REVIEW_UNDER_TEST)/lists

# Simulate the stage from chosen start states and both levels from unknown, zero and one states
review-eco2-sim: review-eco2-lists
	@status=0; \
	for seed in $(REVIEW_SEEDS); do \
	  $(call review_sim,stage seed $${seed},$(REVIEW_LISTS)/stage.f,reset_align_review_tb,$${seed},,+seed=$${seed},stage); \
	done; \
	for level in channel top; do \
	  for seed in $(REVIEW_SEEDS); do \
	    $(call review_sim,$${level} from unknown seed $${seed},$(REVIEW_LISTS)/$${level}.f,$${level}_review_tb,$${seed},,+seed=$${seed} +edges=$(REVIEW_EDGES),unknown); \
	    $(call review_sim,$${level} from zeros seed $${seed},$(REVIEW_LISTS)/$${level}.f,$${level}_review_tb,$${seed},$(SIM_ALL_ZEROS),+seed=$${seed} +edges=$(REVIEW_EDGES),zeros); \
	    $(call review_sim,$${level} from ones seed $${seed},$(REVIEW_LISTS)/$${level}.f,$${level}_review_tb,$${seed},$(call SIM_ALL_ONES,mfe_$${level}) $(call SIM_ALL_ONES,mfe_$${level}_r111),+seed=$${seed} +edges=$(REVIEW_EDGES),ones); \
	  done; \
	done; \
	exit $$status

# Run every review check on the copy under review
review-eco2:
	@status=0; \
	$(MAKE) --no-print-directory review-eco2-formal || status=1; \
	$(MAKE) --no-print-directory review-eco2-sim || status=1; \
	if [ $$status -eq 0 ]; then echo "review-eco2: PASS ($(REVIEW_UNDER_TEST))"; \
	else echo "review-eco2: FAIL ($(REVIEW_UNDER_TEST))"; fi; \
	exit $$status

# Show that the checks fail where they must
# Release 1.1.1 lacks ECO 2's term: the hold checks fail and no output differs. Release 1.3 lacks
# ECO 4's: warn falls for a reset sampled at R+12, which the reference holds. The wrong hold
# keeps both outputs set for an in-phase align at the end of a hold, which the interface ignores,
# so warn and fab_req_ready differ.
review-eco2-bad:
	@mkdir -p $(REVIEW_DIR)
	@status=0; \
	echo "review-eco2-bad: release 1.1.1 under review, the hold checks must fail"; \
	$(MAKE) --no-print-directory -s review-eco2 REVIEW_UNDER_TEST=release_1_1_1 REVIEW_SEEDS=1 REVIEW_EDGES=10000 \
	  > $(REVIEW_DIR)/bad_release_1_1_1.log 2>&1; \
	if grep -q 'review-eco2: FAIL' $(REVIEW_DIR)/bad_release_1_1_1.log \
	  && grep -qE 'failed assertion reset_align_miter\.hold_(while_warned|to_later_trigger)' $(REVIEW_DIR)/bad_release_1_1_1.log \
	  && grep -q 'BENCH FAIL .* falls inside the hold while warn is set' $(REVIEW_DIR)/bad_release_1_1_1.log \
	  && ! grep -qE 'failed assertion reset_align_miter\.(warn|restart|phase|half|step)_(equal|to_later_trigger)' $(REVIEW_DIR)/bad_release_1_1_1.log \
	  && ! grep -qE 'outputs differ|warn under review falls' $(REVIEW_DIR)/bad_release_1_1_1.log; then \
	  grep -ohE 'failed assertion reset_align_miter\.[a-z_]+' $(REVIEW_DIR)/bad_release_1_1_1.log | sort -u | sed 's/^/  /'; \
	  grep -m 2 -E 'BENCH FAIL .*edge' $(REVIEW_DIR)/bad_release_1_1_1.log | sed 's/^ */  /'; \
	  echo "  fails as expected"; \
	else \
	  echo "  FAIL: the expected failure was not seen, see $(REVIEW_DIR)/bad_release_1_1_1.log"; status=1; \
	fi; \
	echo "review-eco2-bad: release 1.3 under review, warn and fab_req_ready must fall at R+12"; \
	$(MAKE) --no-print-directory -s review-eco2 REVIEW_UNDER_TEST=release_1_3 REVIEW_SEEDS=1 REVIEW_EDGES=10000 \
	  > $(REVIEW_DIR)/bad_release_1_3.log 2>&1; \
	if grep -q 'review-eco2: FAIL' $(REVIEW_DIR)/bad_release_1_3.log \
	  && grep -q 'failed assertion reset_align_miter.warn_equal' $(REVIEW_DIR)/bad_release_1_3.log \
	  && grep -q 'failed assertion reset_align_miter.warn_to_later_trigger' $(REVIEW_DIR)/bad_release_1_3.log \
	  && grep -q 'BENCH FAIL edge [0-9]*: outputs differ ( fab_req_ready)' $(REVIEW_DIR)/bad_release_1_3.log \
	  && grep -qE 'BENCH FAIL \[[A-Z_ ]+phase [0-3], power-up [0-9], LATER_[A-Z_]+ gap 12\] edge [0-9]+: warn under review falls' \
	    $(REVIEW_DIR)/bad_release_1_3.log \
	  && ! grep -qE 'BENCH FAIL \[[^]]* gap ([0-9]|1[013-6])\] edge [0-9]+: warn under review falls' $(REVIEW_DIR)/bad_release_1_3.log; then \
	  grep -ohE 'failed assertion reset_align_miter\.[a-z_]+' $(REVIEW_DIR)/bad_release_1_3.log | sort -u | sed 's/^/  /'; \
	  grep -m 2 -E 'BENCH FAIL .*edge' $(REVIEW_DIR)/bad_release_1_3.log | sed 's/^ */  /'; \
	  echo "  fails as expected"; \
	else \
	  echo "  FAIL: the expected failure was not seen, see $(REVIEW_DIR)/bad_release_1_3.log"; status=1; \
	fi; \
	echo "review-eco2-bad: $(REVIEW_WRONG_PATCH) under review, warn and fab_req_ready must differ"; \
	$(MAKE) --no-print-directory -s review-eco2 REVIEW_UNDER_TEST=wrong REVIEW_SEEDS=1 REVIEW_EDGES=20000 \
	  > $(REVIEW_DIR)/bad_wrong.log 2>&1; \
	if grep -q 'review-eco2: FAIL' $(REVIEW_DIR)/bad_wrong.log \
	  && grep -q 'failed assertion reset_align_miter.warn_equal' $(REVIEW_DIR)/bad_wrong.log \
	  && grep -q 'BENCH FAIL edge [0-9]*: outputs differ (.*fab_req_ready' $(REVIEW_DIR)/bad_wrong.log; then \
	  grep -ohE 'failed assertion reset_align_miter\.[a-z_]+' $(REVIEW_DIR)/bad_wrong.log | sort -u | sed 's/^/  /'; \
	  grep -m 2 -E 'BENCH FAIL .*edge' $(REVIEW_DIR)/bad_wrong.log | sed 's/^ */  /'; \
	  echo "  fails as expected"; \
	else \
	  echo "  FAIL: the expected failure was not seen, see $(REVIEW_DIR)/bad_wrong.log"; status=1; \
	fi; \
	exit $$status

# ECO 3 checks

ECO3_COMPARE_DIR := $(BUILD)/eco3_compare
ECO3_BAD_DIR := $(BUILD)/eco3_bad
ECO3_BAD_PATCH := tests/cases/eco3_compare/bad_write_clock.patch

.PHONY: eco3-compare eco3-compare-bad

# List the files of one level's comparison of release 1.5.1 against release 1.1.1
$(ECO3_COMPARE_DIR)/%.f: $(COMPARE_DIR)/r111_rtl.done eco4-rtl
	@mkdir -p $(@D)
	@$(call compare_list,$(ECO4_R15_DIR),$(COMPARE_DIR)/r111_rtl,$*) > $@

$(ECO3_COMPARE_DIR)/bad_top.f: $(COMPARE_DIR)/r111_rtl.done $(ECO3_BAD_DIR)/rtl.applied
	@mkdir -p $(@D)
	@$(call compare_list,$(ECO3_BAD_DIR),$(COMPARE_DIR)/r111_rtl,top) > $@

# Copy release 1.5.1 with a bank macro clock that misses the write edge, which must change fab_rsp_data
$(eval $(call eco_copy,$(ECO3_BAD_DIR),$(ECO4_R15_PATCHES) $(ECO3_BAD_PATCH)))

# Compare every output of releases 1.1.1 and 1.5.1 at both levels and several seeds
eco3-compare: $(ECO3_COMPARE_DIR)/top.f $(ECO3_COMPARE_DIR)/channel.f
	@status=0; \
	for level in top channel; do \
	  for seed in $(COMPARE_SEEDS); do \
	    $(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="release 1.5.1 $$level ports, seed $$seed, must match" RUN_EXPECT=pass \
	      RUN_LOG=$(ECO3_COMPARE_DIR)/$${level}_$$seed.log SIM_FILES=$(ECO3_COMPARE_DIR)/$$level.f \
	      SIM_TOP=mfe_$${level}_compare_tb SIM_SEED=$$seed RUN_ARGS="+seed=$$seed +edges=$(COMPARE_EDGES)" || status=1; \
	  done; \
	done; \
	exit $$status

# Make the comparison fail on the copy whose bank macros lose their write edges
eco3-compare-bad: $(ECO3_COMPARE_DIR)/bad_top.f
	@$(MAKE) --no-print-directory eco2-sim-run RUN_TEXT="release 1.5.1 top ports without the write clock, must differ at fab_rsp_data" \
	  RUN_EXPECT=fail RUN_MATCH='outputs differ \(.*fab_rsp_data' RUN_LOG=$(ECO3_COMPARE_DIR)/bad_top.log \
	  SIM_FILES=$(ECO3_COMPARE_DIR)/bad_top.f SIM_TOP=mfe_top_compare_tb RUN_ARGS="+seed=1 +edges=$(COMPARE_EDGES)"

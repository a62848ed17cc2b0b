# Placed cells by origin

ORIGINS_BUILD := $(BUILD)/origins
ORIGINS_LEVELS := mfe_channel mfe_top
ORIGINS_GRADE_TAG ?= _$(GRADE)
ORIGINS_CASE := tests/cases/cells_by_origin
ORIGINS_CASE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_cts_func 7_cts 8_route

# Classify the cells of both levels of one layout: $(call cells_origin,FLOW,SYNTH,TAG)
define cells_origin
	@mkdir -p $(ORIGINS_BUILD)
	@set -o pipefail; for level in $(ORIGINS_LEVELS); do \
	  abstract=""; if [ $${level} = mfe_top ]; then abstract="--lef $(1)/mfe_channel/handoff/mfe_channel.lef"; fi; \
	  python3 scripts/cells_by_origin.py $(1)/$${level} --netlist $(2)/$${level}/synth.v --name $${level}$(3) $${abstract} \
	    --rst $(ORIGINS_BUILD)/$${level}$(3).rst | tee $(ORIGINS_BUILD)/$${level}$(3).txt || exit 1; \
	done
endef

.PHONY: cells-origin cells-origin-grade cells-origin-bad

cells-origin:
	$(call cells_origin,$(FLOW_BUILD),$(SYNTH_BUILD),)

cells-origin-grade:
	$(call cells_origin,$(GRADE_FLOW),$(GRADE_SYNTH),$(ORIGINS_GRADE_TAG))

# Pass a small clean layout, then reject the same layout with a cell that no
# stage's commands name
cells-origin-bad:
	@rm -rf $(ORIGINS_BUILD)/case && mkdir -p $(ORIGINS_BUILD)/case
	@for stage in $(ORIGINS_CASE_STAGES); do cp $(ORIGINS_CASE)/placed.def $(ORIGINS_BUILD)/case/$$stage.def; done
	@cp $(ORIGINS_CASE)/placed.def $(ORIGINS_BUILD)/case/9_final.def
	@python3 scripts/cells_by_origin.py $(ORIGINS_BUILD)/case --netlist $(ORIGINS_CASE)/synth.v \
	  > $(ORIGINS_BUILD)/cells_origin_good.log 2>&1 || { cat $(ORIGINS_BUILD)/cells_origin_good.log; exit 1; }
	@grep '^PASS' $(ORIGINS_BUILD)/cells_origin_good.log
	@cp $(ORIGINS_CASE)/final.def $(ORIGINS_BUILD)/case/9_final.def
	@python3 scripts/cells_by_origin.py $(ORIGINS_BUILD)/case --netlist $(ORIGINS_CASE)/synth.v \
	  > $(ORIGINS_BUILD)/cells_origin_bad.log 2>&1; status=$$?; grep -A3 '^FAIL' $(ORIGINS_BUILD)/cells_origin_bad.log; \
	  if [ $$status -ne 1 ]; then echo "exit $$status where 1 was expected"; exit 1; fi; \
	  grep -q '^FAIL origin unknown' $(ORIGINS_BUILD)/cells_origin_bad.log && grep -q '^  u_debug_buffer ' $(ORIGINS_BUILD)/cells_origin_bad.log \
	    || { echo "no unknown origin for u_debug_buffer in $(ORIGINS_BUILD)/cells_origin_bad.log"; exit 1; }
	@echo "the origin table rejected the bad input"

# Spare cell checks of the 1.333 GHz grade

SPARES_BUILD := $(BUILD)/spares_check
SPARES_STAGE ?= 9_final
# An ECO's layout lies beside the release's: SPARES_SUFFIX=_$(ECO) checks it, and
# CHECK_SPARES_USED gives the number or the names of the spares it uses, and
# CHECK_SPARES_USED_<level> those of one level where the levels differ.
SPARES_SUFFIX ?=
CHECK_SPARES_USED ?= 0
SPARES_BAD_GROUP := spare_fold_sequencer_1

.PHONY: check-spares-grade check-spares-grade-place check-spares-bad check-spares-levels check-spares-bad-level

check-spares-grade:
	$(MAKE) --no-print-directory check-spares-levels $(grade_settings) SPARES_STAGE=9_final

check-spares-grade-place:
	$(MAKE) --no-print-directory check-spares-levels $(grade_settings) SPARES_STAGE=6_place

check-spares-bad:
	$(MAKE) --no-print-directory check-spares-bad-level $(grade_settings)

# Both levels, each checked even where the other fails
check-spares-levels:
	@status=0; \
	for level in mfe_channel mfe_top; do \
	  $(MAKE) --no-print-directory check-spares-$$level || status=1; \
	done; \
	exit $$status

# Turn loops of the global placement, then the check: $(call spares_level,LEVEL)
# The layout's stage files are read, never made, so that a check does not
# start the layout.
define spares_level
$(1)_spares_env = $$($(1)_env) FLOW_RESULTS=$(SPARES_BUILD)/$(1) FLOW_CHANNEL_VIEWS=$(FLOW_BUILD)/mfe_channel$(SPARES_SUFFIX)/handoff

.PHONY: check-spares-$(1)
check-spares-$(1):
	@mkdir -p $(SPARES_BUILD)/$(1)
	@echo "== $(1) turn loops at global placement"
	$$($(1)_spares_env) LOOPS_DB=$(FLOW_BUILD)/$(1)/4_global_place.odb LOOPS_OUT=$(SPARES_BUILD)/$(1)/loops.txt \
	  $$(call pnr_run,scripts/spare_loops.tcl,$(SPARES_BUILD)/$(1)/loops.log)
	@echo "== $(1) spares of $(SPARES_STAGE)$(SPARES_SUFFIX)"
	set -o pipefail; $$($(1)_spares_env) CHECK_DB=$(FLOW_BUILD)/$(1)$(SPARES_SUFFIX)/$(SPARES_STAGE).odb \
	  CHECK_LOOPS=$(SPARES_BUILD)/$(1)/loops.txt CHECK_SPARES_TREE=$(if $(filter 6_place,$(SPARES_STAGE)),0,1) \
	  CHECK_SPARES_USED="$(or $(CHECK_SPARES_USED_$(1)),$(CHECK_SPARES_USED))" $$(call pnr_script,scripts/check_spares.tcl) \
	  | tee $(SPARES_BUILD)/$(1)/$(SPARES_STAGE)$(SPARES_SUFFIX).log
endef

$(eval $(call spares_level,mfe_channel))
$(eval $(call spares_level,mfe_top))

# The check must reject the channel's placement with one group removed.
SPARES_BAD_DB := $(SPARES_BUILD)/bad/6_place_without_group.odb
check-spares-bad-level:
	@mkdir -p $(SPARES_BUILD)/bad
	$(mfe_channel_spares_env) LOOPS_DB=$(FLOW_BUILD)/mfe_channel/4_global_place.odb LOOPS_OUT=$(SPARES_BUILD)/bad/loops.txt \
	  $(call pnr_run,scripts/spare_loops.tcl,$(SPARES_BUILD)/bad/loops.log)
	CHECK_DB=$(FLOW_BUILD)/mfe_channel/6_place.odb SPARES_GROUP=$(SPARES_BAD_GROUP) SPARES_OUT=$(SPARES_BAD_DB) \
	  $(call pnr_run,tests/cases/check_spares/remove_group.tcl,$(SPARES_BUILD)/bad/remove_group.log)
	$(call expect_rejection,$(SPARES_BUILD)/bad/check.log,\
	  $(mfe_channel_spares_env) CHECK_DB=$(SPARES_BAD_DB) CHECK_LOOPS=$(SPARES_BUILD)/bad/loops.txt CHECK_SPARES_TREE=0 \
	  $(call pnr_script,scripts/check_spares.tcl),'spare groups' 'spare totals')

# The channel's spares at placement and the bad input, for the continuous integration checks
.PHONY: check-spares-ci
check-spares-ci:
	$(MAKE) --no-print-directory place-channel-grade
	$(MAKE) --no-print-directory check-spares-mfe_channel $(grade_settings) SPARES_STAGE=6_place
	$(MAKE) --no-print-directory check-spares-bad

# Pictures of release 1.3's spare cells, with ECO 2's used spares marked, for the documents
SPARE_PICTURE_LEFS = $(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(GRADE_FLOW)/mfe_channel/handoff/mfe_channel.lef
.PHONY: spare-pictures
spare-pictures:
	@for level in mfe_channel mfe_top; do \
	  summary=$(GRADE_FLOW)/$${level}_eco2/eco_summary.txt; \
	  if [ ! -f $$summary ]; then echo "spare-pictures: missing $$summary (make eco2-layout)"; exit 1; fi; \
	  used=$$(sed -n 's/^eco: gate .* is \(spare_[^ ]*\) .*/\1/p' $$summary | tr '\n' ' '); \
	  $(KLAYOUT) -zz -r scripts/spare_picture.py -rd def=$(GRADE_FLOW)/$${level}_eco2/9_final.def \
	    -rd lefs="$(SPARE_PICTURE_LEFS)" -rd used="$$used" -rd out=doc/images/spares_$$level.png -rd width=1000 \
	    | grep '^spare-picture' || exit 1; \
	done

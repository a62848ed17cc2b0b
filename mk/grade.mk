# Speed grade 1.333 GHz: release 1.1's RTL laid out again at 750 ps
#
# The grade has its own synthesis, layout and hand-off folders beside the 1.2 GHz
# release's, and reads the patched RTL copy that the ECO rules write. Every
# recipe gets MFE_GRADE, which selects the grade's periods in the constraints.

GRADE := 1333
GRADE_SYNTH := $(BUILD)/synth_$(GRADE)
GRADE_FLOW := $(BUILD)/flow_$(GRADE)
GRADE_HANDOFF := $(BUILD)/handoff_$(GRADE)
# The grade's layout runs at a fixed thread count, so that it repeats exactly.
GRADE_THREADS := 8
grade_settings = THREADS=$(GRADE_THREADS) MFE_GRADE=$(GRADE) SYNTH_RTL=$(ECO_DIR)/rtl SYNTH_BUILD=$(GRADE_SYNTH) FLOW_BUILD=$(GRADE_FLOW) \
  FLOW_CONFIG_NAME=grade_$(GRADE) SPARE_STAGE=4_spares ROUTE_SETTINGS_NAME=route_settings_$(GRADE) HANDOFF=$(GRADE_HANDOFF)

.PHONY: layout-grade place-channel-grade place-top-grade bench-grade

# Build both levels of the grade to GDS and its hand-off views
layout-grade: eco-rtl
	$(MAKE) --no-print-directory layout $(grade_settings)

# Run the grade's sign-off benches, at 750 ps, at both levels
bench-grade: eco-rtl
	$(SIGNOFF) run signoff/mfe_top_$(GRADE).toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_top_$(GRADE)
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE).toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_channel_$(GRADE)

# Stop the grade at placement, to judge a change there
place-channel-grade: eco-rtl
	$(MAKE) --no-print-directory synth-channel place-channel $(grade_settings)

place-top-grade: eco-rtl
	$(MAKE) --no-print-directory synth-top place-top $(grade_settings)

# Project checks and hand-off checks of the grade, with the same rules as the release's
GRADE_CHECKS := $(BUILD)/checks_$(GRADE)
GRADE_FLAT := $(BUILD)/flat_$(GRADE)
grade_checks_settings = $(grade_settings) CHECKS_FLOW=$(GRADE_FLOW) CHECKS_SYNTH=$(GRADE_SYNTH) CHECKS_BUILD=$(GRADE_CHECKS) \
  XPROP_RTL="$$(echo $(ECO_DIR)/rtl/*.sv) rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv"
grade_flat_settings = $(grade_settings) FLAT_BUILD=$(GRADE_FLAT) FLAT_TOP_FINAL=$(GRADE_FLOW)/mfe_top/9_final \
  FLAT_CHANNEL_FINAL=$(GRADE_FLOW)/mfe_channel/handoff/mfe_channel FLAT_CHANNEL_LEF=$(GRADE_FLOW)/mfe_channel/handoff/mfe_channel.lef
grade_handoff_settings = $(grade_settings) HANDOFF_CONFIG_SUFFIX=_$(GRADE)

.PHONY: signoff-channel-grade signoff-top-grade checks-grade check-flat-grade handoff-check-grade handoff-compare-grade \
  checks-bad-grade check-flat-bad-grade handoff-check-bad-grade reports-grade signoff-grade

# Whole sign-off runs of the grade's configurations
# The top's levels check reads the channel's verdict from build/signoff/mfe_channel_$(GRADE).
signoff-channel-grade:
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE).toml -j 8 $(SIGNOFF_RECORD)

signoff-top-grade:
	$(SIGNOFF) run signoff/mfe_top_$(GRADE).toml -j 8 $(SIGNOFF_RECORD)

# The flow's routed reports, turn loops included, of both levels
reports-grade:
	$(MAKE) --no-print-directory reports-channel reports-top $(grade_settings)

checks-grade:
	$(MAKE) --no-print-directory checks $(grade_checks_settings)

checks-bad-grade:
	$(MAKE) --no-print-directory checks-bad $(grade_checks_settings)

check-flat-grade:
	$(MAKE) --no-print-directory check-flat $(grade_flat_settings)

check-flat-bad-grade:
	$(MAKE) --no-print-directory check-flat-bad $(grade_flat_settings)

handoff-check-grade:
	$(MAKE) --no-print-directory handoff-check $(grade_handoff_settings)

handoff-check-bad-grade:
	$(MAKE) --no-print-directory handoff-check-bad $(grade_handoff_settings)

handoff-compare-grade:
	$(MAKE) --no-print-directory handoff-compare $(grade_handoff_settings)

# Judge the grade's layout, one sign-off run at a time
GRADE_SIGNOFF_RUNS := signoff-channel-grade signoff-top-grade
GRADE_PROJECT_CHECKS := reports-grade checks-grade check-flat-grade handoff-check-grade handoff-compare-grade grade-macros \
  check-spares-grade cells-origin-grade checks-bad-grade check-flat-bad-grade handoff-check-bad-grade grade-macros-bad \
  check-spares-bad cells-origin-bad
signoff-grade:
	@status=0; \
	for target in $(GRADE_SIGNOFF_RUNS) $(GRADE_PROJECT_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Die and macro places of the grade against release 1.1's
# Sign-off's [frozen] table holds the outline, pins and pin order; this holds the
# banks, the schedule store SRAMs and the channel row.
GRADE_RELEASE_DEF_mfe_channel = $(BUILD)/flow/mfe_channel_$(ECO)/handoff/mfe_channel.def
GRADE_RELEASE_DEF_mfe_top = $(BUILD)/flow/mfe_top_$(ECO)/9_final.def
GRADE_DEF_mfe_channel = $(GRADE_FLOW)/mfe_channel/handoff/mfe_channel.def
GRADE_DEF_mfe_top = $(GRADE_FLOW)/mfe_top/9_final.def
GRADE_MACROS := 'fakeram.*' mfe_channel
GRADE_BAD_MACROS := tests/cases/compare_macros/moved_bank.def

.PHONY: grade-macros grade-macros-bad
grade-macros:
	@status=0; \
	for level in mfe_channel mfe_top; do \
	  case $$level in mfe_channel) start=$(GRADE_RELEASE_DEF_mfe_channel); final=$(GRADE_DEF_mfe_channel);; \
	    *) start=$(GRADE_RELEASE_DEF_mfe_top); final=$(GRADE_DEF_mfe_top);; esac; \
	  python3 scripts/compare_macros.py --start $$start --final $$final --masters $(GRADE_MACROS) || status=1; \
	done; \
	exit $$status

# The comparison must reject a bank one track off its place.
grade-macros-bad:
	@mkdir -p $(GRADE_CHECKS)
	@python3 scripts/compare_macros.py --start $(GRADE_RELEASE_DEF_mfe_channel) --final $(GRADE_BAD_MACROS) \
	  --masters $(GRADE_MACROS) > $(GRADE_CHECKS)/macros_bad.log 2>&1; \
	  $(call checks_expect_failure,compare-macros,$(GRADE_CHECKS)/macros_bad.log,FAIL macro g_bank.*1.*u_macro at)

# ECO 2 on the grade's base: the reset hold term built from spare cells, metal and vias only
ECO2_SPARES := $(sort $(wildcard eco/02_*.spares))
eco2_settings = $(grade_settings) ECO=eco2 ECO_RTL=$(ECO2_DIR)/rtl ECO_SPARES=$(ECO2_SPARES)

.PHONY: eco2-layout bench-eco2
eco2-layout: eco2-rtl
	@if [ -z "$(ECO2_SPARES)" ]; then echo "eco2-layout: no plan eco/02_*.spares"; exit 1; fi
	$(MAKE) --no-print-directory synth-eco-channel synth-eco-top eco-layout $(eco2_settings)

# Run ECO 2's sign-off benches, on its RTL, at both levels
bench-eco2: eco2-rtl
	$(SIGNOFF) run signoff/mfe_top_$(GRADE)_eco2.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_top_$(GRADE)_eco2
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE)_eco2.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_channel_$(GRADE)_eco2

# Judge ECO 2 with the targets of ECO 1, on the grade's folders and configurations
# Its hand-off views go to build/handoff_eco2, its project checks read build/eco2_view.
eco2_signoff_settings = $(eco2_settings) ECO_CONFIG_SUFFIX=_$(GRADE)_eco2
ECO2_CHECKS := handoff signoff-channel signoff-top checks check-flat handoff-check handoff-compare \
  checks-bad check-flat-bad handoff-check-bad
# Each level's patch takes four spare gates.
ECO2_SPARES_USED := 4

.PHONY: $(addsuffix -eco2,$(ECO2_CHECKS)) check-spares-eco2 signoff-eco2
$(addsuffix -eco2,$(ECO2_CHECKS)): %-eco2:
	$(MAKE) --no-print-directory $*-eco $(eco2_signoff_settings)

check-spares-eco2:
	$(MAKE) --no-print-directory check-spares-levels $(grade_settings) SPARES_STAGE=9_final SPARES_SUFFIX=_eco2 \
	  CHECK_SPARES_USED=$(ECO2_SPARES_USED)

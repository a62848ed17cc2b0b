# Sign-off runs

SIGNOFF ?= signoff
SIGNOFF_OUT ?= $(BUILD)/signoff_runs
# Whole runs compare their figures with runs/signoff.csv. Renew the record only on
# purpose, with SIGNOFF_RECORD=--record, and commit the file.
SIGNOFF_RECORD ?=
CHANNEL_PLACED_DEF ?= $(BUILD)/flow/mfe_channel/6_place.def
TOP_PLACED_DEF ?= $(BUILD)/flow/mfe_top/6_place.def

.PHONY: bench-ci bench-top bench-channel bench-eco early-channel early-top layout layout-release signoff-channel signoff-top signoff-base signoff

# Run release 1.3.1's bench with coverage and mutants at both levels, side by side
# The copies are written first, since the two runs would race on them.
bench-ci: eco4-rtl
	$(MAKE) --no-print-directory -j 2 bench-top bench-channel

bench-top:
	$(SIGNOFF) run signoff/mfe_top_$(GRADE)_eco4.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/bench_top_$(GRADE)_eco4

bench-channel:
	$(SIGNOFF) run signoff/mfe_channel_$(GRADE)_eco4.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(SIGNOFF_OUT)/bench_channel_$(GRADE)_eco4

# Run the ECO's sign-off benches, on the patched RTL, at both levels
bench-eco: eco-rtl
	$(SIGNOFF) run signoff/mfe_top_$(ECO).toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_top_$(ECO)
	$(SIGNOFF) run signoff/mfe_channel_$(ECO).toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench_channel_$(ECO)

# Hold constraints and taps to the limits before routing
early-channel: $(CHANNEL_PLACED_DEF)
	$(SIGNOFF) run signoff/mfe_channel.toml --early $(CHANNEL_PLACED_DEF) --out $(SIGNOFF_OUT)/early_channel

early-top: $(TOP_PLACED_DEF)
	$(SIGNOFF) run signoff/mfe_top.toml --early $(TOP_PLACED_DEF) --out $(SIGNOFF_OUT)/early_top

# Build every level to GDS and its hand-off views, in dependency order
layout:
	$(MAKE) --no-print-directory synth-channel
	$(MAKE) --no-print-directory views-channel
	$(MAKE) --no-print-directory views-routed-channel gds-channel
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory final-top gds-top
	$(MAKE) --no-print-directory handoff

# Run every check, one level at a time
# Whole runs write to build/signoff/NAME, where the top's levels check reads the channel's verdict.
signoff-channel:
	$(SIGNOFF) run signoff/mfe_channel.toml -j 8 $(SIGNOFF_RECORD)

signoff-top:
	$(SIGNOFF) run signoff/mfe_top.toml -j 8 $(SIGNOFF_RECORD)

# Release 1.0.1: rebuild everything, then judge both levels and run the project's own checks
signoff-base: layout
	@status=0; \
	for target in signoff-channel signoff-top checks check-flat handoff-check pin-tables-check \
	    checks-bad check-flat-bad handoff-check-bad pin-tables-check-bad; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Release 1.1: rebuild the release and apply the ECO to its routed databases
layout-release: layout
	$(MAKE) --no-print-directory eco-layout

# Releases 1.1.1, 1.3.1 and 1.5.1: ECO 4 on the routed databases of releases 1.1, 1.3 and 1.5
# Release 1.1 with ECO 1 and then release 1.5 are laid out in one lane, and the 1.333 GHz
# grade's spare base with ECO 2 in another, each followed by ECO 4 on its databases. Then the
# six sign-off configurations run one whole run at a time, while the project's own checks run
# beside them in three more lanes, one for each release. Each release's hand-off views come
# from its ECO 4 databases (build/handoff_eco4_r11, _r13 and _r15). The logs lie in the build
# folder. Releases 1.1, 1.3 and 1.5 themselves fail the top bench's reset test and are built
# here only as the start of ECO 4; their sign-off runs stay in make signoff-channel-eco,
# signoff-channel-eco2 and signoff-channel-si (and the top's).
#
# Each release's power breakdown follows its runs in the sign-off lane, since it reads them,
# and so does the power estimate's bad input, which reads release 1.3.1's activity. The
# crosstalk measure reads the sign-off folders too: releases 1.1.1 and 1.3.1 are reported
# after release 1.3.1's runs, and release 1.5.1 is judged after its own, followed by the
# measure's bad inputs on its channel. The spare checks and the cells-by-origin tables share
# folders, so they stay in one lane. Release 1.4 is built by make layout-lp and judged by make
# signoff-channel-lp signoff-top-lp.
SIGNOFF_RUNS := signoff-channel-eco4-r11 signoff-top-eco4-r11 signoff-channel-eco4-r13 signoff-top-eco4-r13 \
  power-breakdown-eco4-r13 power-estimate-bad xtalk-releases signoff-channel-eco4-r15 signoff-top-eco4-r15 \
  power-breakdown-eco4-r15 xtalk-si xtalk-nets-bad xtalk-delay-bad
RELEASE_PROJECT_CHECKS := handoff-eco4-r11 checks-eco4-r11 check-flat-eco4-r11 handoff-check-eco4-r11 pin-tables-check \
  checks-bad-eco4-r11 check-flat-bad-eco4-r11 handoff-check-bad-eco4-r11 pin-tables-check-bad eco-check-bad crossing-order \
  crossing-order-sim crossing-order-sim-release crossing-order-bad
ECO2_PROJECT_CHECKS := handoff-eco4-r13 checks-eco4-r13 check-flat-eco4-r13 handoff-check-eco4-r13 handoff-compare-eco4-r13 \
  reset-hold eco2-compare review-eco2 checks-bad-eco4-r13 check-flat-bad-eco4-r13 handoff-check-bad-eco4-r13 review-eco2-bad \
  eco2-compare-bad
SI_PROJECT_CHECKS := reports-si handoff-eco4-r15 checks-eco4-r15 check-flat-eco4-r15 handoff-check-eco4-r15 \
  handoff-compare-eco4-r15 si-macros eco3-compare gate-watch review-eco3 checks-bad-eco4-r15 check-flat-bad-eco4-r15 \
  handoff-check-bad-eco4-r15 eco3-compare-bad gate-watch-bad review-eco3-bad power-breakdown-bad \
  hold-count-proof hold-count-proof-bad
PROJECT_CHECKS := $(RELEASE_PROJECT_CHECKS) crossing-order-sim-eco2 $(GRADE_PROJECT_CHECKS) check-spares-eco4-r13 \
  check-spares-eco4-r15 cells-origin-si
PROJECT_CHECKS_ECO2 := $(ECO2_PROJECT_CHECKS)

# Run a list of targets in order, each even where an earlier one failed: $(call run_lane,NAME,TARGETS)
define run_lane
status=0; \
for target in $(2); do \
  echo "== $(1) $$target"; \
  $(MAKE) --no-print-directory $$target > $(BUILD)/signoff_logs/$$target.log 2>&1 \
    && echo "   $$target passed" || { tail -20 $(BUILD)/signoff_logs/$$target.log; echo "   $$target FAILED"; status=1; }; \
done; \
exit $$status
endef

.PHONY: signoff-runs project-checks project-checks-eco2 project-checks-si layout-grade-eco2 layout-release-lp layout-release-si
signoff-runs:
	@mkdir -p $(BUILD)/signoff_logs
	@$(call run_lane,sign-off,$(SIGNOFF_RUNS))

project-checks:
	@mkdir -p $(BUILD)/signoff_logs
	@$(call run_lane,check,$(PROJECT_CHECKS))

project-checks-eco2:
	@mkdir -p $(BUILD)/signoff_logs
	@$(call run_lane,check,$(PROJECT_CHECKS_ECO2))

project-checks-si:
	@mkdir -p $(BUILD)/signoff_logs
	@$(call run_lane,check,$(SI_PROJECT_CHECKS))

layout-grade-eco2:
	$(MAKE) --no-print-directory layout-grade
	$(MAKE) --no-print-directory eco2-layout

layout-release-lp:
	$(MAKE) --no-print-directory layout-release
	$(MAKE) --no-print-directory layout-lp

layout-release-si:
	$(MAKE) --no-print-directory layout-release
	$(MAKE) --no-print-directory layout-si

.PHONY: layout-release-si-eco4 layout-grade-eco4
layout-release-si-eco4:
	$(MAKE) --no-print-directory layout-release
	$(MAKE) --no-print-directory eco4-layout-r11
	$(MAKE) --no-print-directory layout-si
	$(MAKE) --no-print-directory eco4-layout-r15

layout-grade-eco4:
	$(MAKE) --no-print-directory layout-grade-eco2
	$(MAKE) --no-print-directory eco4-layout-r13

signoff:
	@start=$$(date +%s); mkdir -p $(BUILD)/signoff_logs; \
	$(MAKE) --no-print-directory eco-rtl eco2-rtl eco3-rtl eco4-rtl || exit 1; \
	echo "== layout of releases 1.1 and 1.5, and of the 1.333 GHz grade with ECO 2, each with ECO 4, side by side"; \
	$(MAKE) --no-print-directory layout-release-si-eco4 > $(BUILD)/layout_release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory layout-grade-eco4 > $(BUILD)/layout_grade.log 2>&1 & grade=$$!; \
	status=0; \
	wait $$release || { tail -30 $(BUILD)/layout_release.log; echo "signoff: the release's layout failed"; status=1; }; \
	wait $$grade || { tail -30 $(BUILD)/layout_grade.log; echo "signoff: the grade's layout failed"; status=1; }; \
	echo "signoff: layouts done after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	$(MAKE) --no-print-directory signoff-runs > $(BUILD)/signoff_runs.log 2>&1 & runs=$$!; \
	$(MAKE) --no-print-directory project-checks > $(BUILD)/project_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory project-checks-eco2 > $(BUILD)/project_checks_eco2.log 2>&1 & checks_eco2=$$!; \
	$(MAKE) --no-print-directory project-checks-si > $(BUILD)/project_checks_si.log 2>&1 & checks_si=$$!; \
	wait $$runs || status=1; \
	wait $$checks || status=1; \
	wait $$checks_eco2 || status=1; \
	wait $$checks_si || status=1; \
	cat $(BUILD)/signoff_runs.log $(BUILD)/project_checks.log $(BUILD)/project_checks_eco2.log \
	  $(BUILD)/project_checks_si.log | grep -E '^(==|   )'; \
	grep -h '^SIGNOFF' $(BUILD)/signoff_logs/signoff-*.log; \
	echo "signoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
